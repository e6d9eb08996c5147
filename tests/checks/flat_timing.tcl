# Needs SIGNOFF_MODE, FLAT_CORNER, FLAT_TOP_NETLIST, FLAT_LANE_NETLIST, FLAT_TOP_SPEF and
# FLAT_LANE_SPEF.
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $flow_root/flow/lib/kit.tcl

foreach name {FLAT_CORNER FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF} {
  if {![file exists $::env($name)]} {
    error "flat_timing: $::env($name) not found"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# DESIGN
foreach lib [kit_liberty_files $corner] {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design shorebird_prach
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    error "flat_timing: no instance $lane"
  }
}

# CONSTRAINTS AND PARASITICS
# The top's SDC holds the clocks, the modes' case analysis and the 5% derates for all levels.
# Placed netlists have no clock tree yet, so their clocks stay ideal (FLAT_IDEAL_CLOCKS = 1).
set propagated [expr {![info exists ::env(FLAT_IDEAL_CLOCKS)] || $::env(FLAT_IDEAL_CLOCKS) ne "1"}]
set ::clock_tree_built $propagated
read_sdc $flow_root/constraints/shorebird_prach.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "CLOCKS [expr {$propagated ? {propagated} : {ideal}}]"
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
report_parasitic_annotation -report_unannotated

# SLACK
proc ns {seconds} {
  if {![string is double -strict $seconds]} {
    error "flat_timing: slack '$seconds' is not a number"
  }
  return [format %.3f [expr {$seconds * 1e9}]]
}
set setup_wns [ns [sta::worst_slack_cmd max]]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set hold_wns [ns [sta::worst_slack_cmd min]]
set hold_tns [ns [sta::total_negative_slack_cmd min]]
puts "FIGURE setup_wns_ns $setup_wns"
puts "FIGURE setup_tns_ns $setup_tns"
puts "FIGURE hold_wns_ns $hold_wns"
puts "FIGURE hold_tns_ns $hold_tns"

# LANE BOUNDARY
# Paths through any lane pin, both ways: spine to lane and lane to spine.
set boundary [get_pins -of_objects [get_cells $lanes]]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 10 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "flat_timing: no $kind path crosses a lane boundary"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    error "flat_timing: boundary slack '$slack' is not a number"
  }
  puts "FIGURE boundary_${kind}_wns_ns [format %.3f $slack]"
  puts "\nWORST $kind PATHS ACROSS THE LANE BOUNDARY"
  report_checks -through $boundary -path_delay $delay -group_path_count 10 -format end
  report_checks -through $boundary -path_delay $delay -fields {capacitance slew fanout} -digits 3
}

# WORST PATHS
puts "\nWORST SETUP PATHS"
report_checks -path_delay max -group_path_count 5 -format end
puts "\nWORST HOLD PATHS"
report_checks -path_delay min -group_path_count 5 -format end

# CLOCK INSERTION DELAY
# The propagated arrival of each clock's rising edge at the clock pin of every edge-triggered
# register, grouped by level: the top's own registers and each lane's. The tool's own latency
# report gives the least and greatest of these too.
source $flow_root/tests/checks/clock_latency.tcl
set groups [list top *]
foreach lane $lanes {
  lappend groups $lane $lane/*
}
foreach clock [all_clocks] {
  print_latency [get_name $clock] $groups $propagated
}

# The arrival at each lane's clock pin is read at the first cell inside the lane, since a
# hierarchical pin has no arrival of its own.
foreach lane $lanes {
  print_entry core_clk $lane $lane/core_clk
}

# LANE PORT CLASSES
# A class is a lane port's name up to its first underscore, with its direction. Each class gets
# the worst setup and hold path through its pins in each lane.
set classes [dict create]
foreach pin [get_pins u_lane0/*] {
  set port [lindex [split [get_full_name $pin] /] end]
  if {$port eq "core_clk"} {
    continue
  }
  set prefix [lindex [split $port _] 0]
  dict lappend classes "$prefix [get_property $pin direction]" $port
}
foreach class [lsort [dict keys $classes]] {
  foreach lane $lanes {
    set pins {}
    foreach port [dict get $classes $class] {
      lappend pins [get_pins $lane/$port]
    }
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -through $pins -path_delay $delay]
      if {[llength $paths] == 0} {
        puts "BOUNDARY $lane [join $class /] $kind [llength $pins] unconstrained"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        error "flat_timing: slack '$slack' through $lane [join $class /] is not a number"
      }
      puts [format "BOUNDARY %s %s %s %d %.3f %s %s" $lane [join $class /] $kind [llength $pins] $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

if {$propagated} {
  report_clock_latency
}

# VERDICT
set failed {}
foreach {figure value} [list setup $setup_wns hold $hold_wns] {
  if {$value < 0} {
    lappend failed "$figure slack $value ns"
  }
}
if {[llength $failed] > 0} {
  puts "FLAT FAIL $mode $corner: [join $failed {, }]"
  exit 1
}
puts "FLAT PASS $mode $corner"
