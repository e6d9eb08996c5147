# BLOCK VIEWS WITH THE LEF'S CUT RESISTANCE
# The steps of run_views.tcl on the final database, with the technology LEF's via resistance
# set before extraction, into views_lef/. One corner per session (FLOW_CORNER), and the SDC
# without its set_driving_cell lines, as there. run_views.tcl stays as it is, because the
# release 1.0 top's stamps list the views that it writes.
set flow_root $::env(FLOW_ROOT)
set flow_results $::env(FLOW_RESULTS)
set flow_corner $::env(FLOW_CORNER)
source $flow_root/flow/$::env(FLOW_BLOCK)/setup.tcl
set flow_input_db $flow_results/final.odb
set view_dir $flow_results/views_lef
file mkdir $view_dir

set source [open $block_sdc]
set text [read $source]
close $source
set view_sdc $view_dir/$block_name.view.sdc
set filtered [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
set flow_sdc $view_sdc
set flow_tree_built 1
source $flow_root/flow/lib/read_design.tcl

# EXTRACTION
# read_design.tcl has just read the platform's RC settings, which set the cut layers' resistance.
source $flow_root/flow/lib/cut_resistance.tcl
use_lef_cut_resistance $kit_tech_lef
source $flow_root/flow/lib/stage.tcl
extract_for_timing $view_dir/$block_name.spef

# VIEWS
write_timing_model -library_name ${block_name}_$flow_corner $view_dir/${block_name}_$flow_corner.lib
if {$flow_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block_name.lef
}
