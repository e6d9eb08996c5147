# FLOORPLAN STAGE
# Environment: FLOW_ROOT (checkout), FLOW_BLOCK (level), FLOW_RESULTS (build folder).
set flow_root $::env(FLOW_ROOT)
set flow_results $::env(FLOW_RESULTS)
set flow_corner slow
source $flow_root/flow/$::env(FLOW_BLOCK)/setup.tcl
source $flow_root/flow/lib/read_design.tcl
source $flow_root/flow/lib/stage.tcl

source $flow_root/flow/$::env(FLOW_BLOCK)/floorplan.tcl
source $flow_root/flow/lib/scan_swap.tcl
source $flow_root/flow/lib/power_grid.tcl

save_stage floorplan
