# BLOCK VIEWS
# One corner per session (FLOW_CORNER), since with several corners loaded every view gets the
# slow corner's clock-to-output. The SDC is read without its set_driving_cell lines, which would
# otherwise add the driver's delay to every arc of the model.
set flow_root $::env(FLOW_ROOT)
set flow_results $::env(FLOW_RESULTS)
set flow_corner $::env(FLOW_CORNER)
source $flow_root/flow/$::env(FLOW_BLOCK)/setup.tcl
set flow_input_db $flow_results/$::env(FLOW_VIEW_STAGE).odb

set source [open $block_sdc]
set text [read $source]
close $source
set view_sdc $flow_results/views/$block_name.view.sdc
file mkdir $flow_results/views
set filtered [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
set flow_sdc $view_sdc
set flow_tree_built [expr {$::env(FLOW_VIEW_STAGE) ni {floorplan place}}]
source $flow_root/flow/lib/read_design.tcl

# Routed wires are extracted, earlier ones estimated from the placement.
if {$::env(FLOW_VIEW_STAGE) eq "final"} {
  source $flow_root/flow/lib/stage.tcl
  extract_for_timing $flow_results/views/${block_name}_$flow_corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${block_name}_$flow_corner $flow_results/views/${block_name}_$flow_corner.lib
if {$flow_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_results/views/$block_name.lef
}
