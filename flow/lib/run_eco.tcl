# FUNCTIONAL ECO
# Starts from the released top's final database and changes only the cones that the patched
# RTL changed (flow/lib/eco_cones.py). Other cells keep their places, and the router draws
# only the nets whose pins changed.
set flow_root $::env(FLOW_ROOT)
set flow_results $::env(FLOW_RESULTS)
set flow_corners {slow fast}
set flow_tree_built 1
source $flow_root/flow/$::env(FLOW_BLOCK)/setup.tcl
set flow_input_db $::env(ECO_START)
source $flow_root/flow/lib/read_design.tcl
source $flow_root/flow/lib/stage.tcl
source $flow_root/flow/lib/report_timing.tcl
source $flow_root/flow/lib/shift_hold.tcl
source $flow_root/flow/lib/cut_resistance.tcl
if {[info exists ::env(ECO_PREFIX)]} {
  set ::eco_prefix $::env(ECO_PREFIX)
}
source $flow_root/flow/lib/eco_apply.tcl
use_lef_cut_resistance $kit_tech_lef

# START
extract_for_timing $flow_results/start.spef
report_stage_timing eco_start extracted

# PATCH
set dead_before [eco_dead_cells]
remove_fillers
global_route -start_incremental
eco_apply $::env(ECO_PATCH)
set removed [eco_remove_dead $dead_before]
set report [open $flow_results/removed.txt w]
puts $report [join [lsort $removed] "\n"]
close $report
puts "eco: [llength $::eco_new_cells] cells added, [llength $removed] removed"

# SCAN
# A later ECO also makes every register that the ECOs added a scan flop. The flops are swapped
# for their scan twins here, and stitched into the nearest chains once they have their places.
set scan_cells {}
set scan_report [expr {[info exists ::env(ECO_SCAN_REPORT)] ? $::env(ECO_SCAN_REPORT) : ""}]
if {$scan_report ne ""} {
  source $flow_root/flow/lib/eco_scan.tcl
  set scan_cells [eco_scan_swap]
}

# CLOCK LEAVES
# A later ECO sizes up the smallest leaf buffers that its registers join (ECO_LEAF_BUFFER).
set leaf_cells {}
if {[info exists ::env(ECO_LEAF_BUFFER)]} {
  set leaf_cells [eco_size_leaves $::env(ECO_LEAF_BUFFER)]
  set leaf_origins [lmap inst $leaf_cells { list [$inst getName] {*}[$inst getLocation] }]
}

# The release's cells stay locked through legalisation, repair and routing, since the router
# otherwise shifts cells beside the pins that it reaches.
set held [eco_hold_start_cells [concat $::eco_new_cells $scan_cells $leaf_cells]]
puts "eco: [llength $held] cells held"
eco_seed_locations
detailed_placement
if {[info exists ::env(ECO_LEAF_BUFFER)]} {
  set report [open $flow_results/leaves.txt w]
  foreach origin $leaf_origins {
    lassign $origin name x y
    lassign [[[ord::get_db_block] findInst $name] getLocation] new_x new_y
    puts $report "$name [expr {$new_x != $x || $new_y != $y ? "moved" : "in place"}]"
  }
  close $report
  puts "eco: [llength $leaf_cells] clock leaf buffers sized up to $::env(ECO_LEAF_BUFFER)"
}
if {$scan_report ne ""} {
  eco_scan_stitch $scan_report
}
set unrouted [eco_unroute $::eco_touched]
puts "eco: $unrouted nets unrouted"
global_route -end_incremental
set antenna_nets [fill_and_route $flow_results/patch_drc.rpt $flow_results/patch_antenna.rpt]
puts "eco patch routed: antenna violations $antenna_nets"
save_stage patch

# REPAIR ON EXTRACTED WIRES
# Only buffers are added and new cells sized, since the release's cells are locked. The
# release's own paths ended 0.169 ns clear of setup in this extraction, so the setup margin
# below, under that, reaches only paths that the patch made; with the release's 0.25 ns the repair
# buffered 2,162 old paths. Release 1.1's layout ends 0.128 ns clear, so the ECO on it takes
# 0.10 ns (ECO_SETUP_MARGIN); at 0.15 ns a trial added 758 buffers. Hold is repaired without
# padding, which took 187 buffers on old paths that already met it.
# A later ECO repeats the round on the routed repair (ECO_REPAIR_ROUNDS), since its sized clock
# leaves and rerouted nets can leave a path the first round met.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.15}]
set eco_hold_margin 0.0
set eco_rounds [expr {[info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 1}]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set stage [expr {$round == 1 ? "patch" : "repair[expr {$round - 1}]"}]
  set routed [expr {$round == $eco_rounds ? "final" : "repair$round"}]
  extract_for_timing $flow_results/$stage.spef
  report_stage_timing $stage extracted
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_shift_hold $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  set antenna_nets [fill_and_route $flow_results/${routed}_drc.rpt $flow_results/${routed}_antenna.rpt]
  puts "eco repair round $round routed: antenna violations $antenna_nets"
}
eco_release $held

global_connect
check_placement -verbose
save_stage final
extract_for_timing $flow_results/final.spef
report_stage_timing final extracted
