# CLOCK TREE STAGE
# The fast corner joins the slow one from here on, for hold.
set flow_root $::env(FLOW_ROOT)
set flow_results $::env(FLOW_RESULTS)
set flow_corners {slow fast}
source $flow_root/flow/$::env(FLOW_BLOCK)/setup.tcl
set flow_input_db $flow_results/place.odb
source $flow_root/flow/lib/read_design.tcl
source $flow_root/flow/lib/stage.tcl
source $flow_root/flow/lib/report_timing.tcl
source $flow_root/flow/lib/floorplan.tcl
source $flow_root/flow/lib/shift_hold.tcl
set_routing_layers -signal $block_signal_layers

source $flow_root/flow/$::env(FLOW_BLOCK)/clock.tcl

# CONSTRAINTS BEHIND THE TREE
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $block_sdc
set_propagated_clock [all_clocks]

# REPAIR
# The SRAMs' data and address pins need up to 1.0 ns of hold (0.4 ns at the fast corner), and
# the margin in hand covers part of the spread between these estimates and the routed layout.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $block_early_setup_margin
repair_hold
detailed_placement
check_placement -verbose

source $flow_root/flow/lib/report_scan_enable.tcl
report_stage_timing cts
save_stage cts
