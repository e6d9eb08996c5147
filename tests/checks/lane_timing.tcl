# Needs SIGNOFF_MODE, FLAT_CORNER, FLAT_LANE_NETLIST and FLAT_LANE_SPEF.
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $flow_root/flow/lib/kit.tcl
source $flow_root/tests/checks/clock_latency.tcl

foreach name {FLAT_CORNER FLAT_LANE_NETLIST FLAT_LANE_SPEF SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "lane_timing: $name is not set"
  }
}
foreach name {FLAT_LANE_NETLIST FLAT_LANE_SPEF} {
  if {![file exists $::env($name)]} {
    error "lane_timing: $::env($name) not found"
  }
}

# DESIGN
foreach lib [kit_liberty_files $::env(FLAT_CORNER)] {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
link_design prach_lane

# CONSTRAINTS AND PARASITICS
set propagated [expr {![info exists ::env(FLAT_IDEAL_CLOCKS)] || $::env(FLAT_IDEAL_CLOCKS) ne "1"}]
set ::clock_tree_built $propagated
read_sdc $flow_root/constraints/prach_lane.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "CLOCKS [expr {$propagated ? {propagated} : {ideal}}]"
read_spef $::env(FLAT_LANE_SPEF)

# CLOCK INSERTION DELAY
print_latency core_clk {lane *} $propagated
print_entry core_clk lane core_clk
puts "LANE DONE $::env(SIGNOFF_MODE) $::env(FLAT_CORNER)"
