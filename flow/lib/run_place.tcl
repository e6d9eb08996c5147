# PLACEMENT STAGE
set flow_root $::env(FLOW_ROOT)
set flow_results $::env(FLOW_RESULTS)
set flow_corner slow
source $flow_root/flow/$::env(FLOW_BLOCK)/setup.tcl
set flow_input_db $flow_results/floorplan.odb
source $flow_root/flow/lib/read_design.tcl
source $flow_root/flow/lib/stage.tcl
source $flow_root/flow/lib/report_timing.tcl

source $flow_root/flow/lib/place.tcl
report_stage_timing place
save_stage place
