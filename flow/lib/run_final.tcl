# FINAL STAGE
# Timing on extracted parasitics at both corners, and the files that sign-off and the top read.
set flow_root $::env(FLOW_ROOT)
set flow_results $::env(FLOW_RESULTS)
set flow_corners {slow fast}
set flow_tree_built 1
source $flow_root/flow/$::env(FLOW_BLOCK)/setup.tcl
set flow_input_db $flow_results/route.odb
source $flow_root/flow/lib/read_design.tcl
source $flow_root/flow/lib/stage.tcl
source $flow_root/flow/lib/report_timing.tcl
source $flow_root/flow/lib/shift_hold.tcl

source $flow_root/flow/$::env(FLOW_BLOCK)/eco.tcl

global_connect
check_placement -verbose
save_stage final
report_stage_timing final extracted
