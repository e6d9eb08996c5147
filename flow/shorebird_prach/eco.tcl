# ECO
source $flow_root/flow/lib/routed_repair.tcl
