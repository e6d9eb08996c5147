# ROUTING STAGE
set flow_root $::env(FLOW_ROOT)
set flow_results $::env(FLOW_RESULTS)
set flow_corners {slow fast}
set flow_tree_built 1
source $flow_root/flow/$::env(FLOW_BLOCK)/setup.tcl
set flow_input_db $flow_results/cts.odb
source $flow_root/flow/lib/read_design.tcl
source $flow_root/flow/lib/stage.tcl
source $flow_root/flow/lib/report_timing.tcl
source $flow_root/flow/lib/floorplan.tcl
source $flow_root/flow/lib/shift_hold.tcl

set_routing_layers -signal $block_signal_layers
foreach {layers adjustment} $block_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

if {[info exists block_hardened_master]} {
  source $flow_root/flow/lib/block_antennas.tcl
}

# GLOBAL ROUTE
# Overflow is accepted here only so that the congestion report is written; detailed routing
# starts from a global route without it.
set congestion_file $flow_results/congestion.rpt
file delete $congestion_file
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $congestion_file \
  -guide_file $flow_results/route.guide
set overflow_cells 0
if {[file exists $congestion_file]} {
  set report [open $congestion_file]
  set overflow_cells [llength [regexp -all -inline {violation} [read $report]]]
  close $report
}
puts "global route: $overflow_cells congested gcells"
if {$overflow_cells > 0} {
  report_stage_timing groute global_routing
  save_stage groute
  error "global route overflows in $overflow_cells gcells, see $congestion_file"
}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $block_early_setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
report_stage_timing groute global_routing

# ANTENNAS AND FILL
repair_antennas sg13g2_antennanp
check_placement -verbose

# DETAILED ROUTE
set antenna_nets [fill_and_route $flow_results/route_drc.rpt $flow_results/antenna.rpt]
puts "detailed route: antenna violations $antenna_nets"

save_stage route
