# SHIFT-MODE HOLD
# The functional constraints hold scan_en low, which leaves the scan paths without a hold check,
# so hold is repaired once more under the shift mode's constraints, which the SDC gives when
# SIGNOFF_MODE is shift. The functional constraints are then read again.
proc repair_shift_hold {{margin ""}} {
  if {$margin eq ""} {
    set margin $::block_hold_margin
  }
  set ::env(SIGNOFF_MODE) shift
  read_sdc $::block_sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $margin
  set ::env(SIGNOFF_MODE) func
  read_sdc $::block_sdc
  set_propagated_clock [all_clocks]
}

# HOLD REPAIR IN BOTH MODES
# The plain taps of the segment lines (block_scan_segments) take their D from the tap beside
# them behind the same clock gate. The skew inside the gate's tree left them 0.04 to 0.1 ns of
# hold slack, which cost one buffer a tap against the full margin. Their D nets sit out the
# repair with block_hold_margin and are repaired afterwards with block_segment_hold_margin.
source $flow_root/flow/lib/floorplan.tcl

proc repair_hold {} {
  set tap_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![keeps_plain_flop $inst]} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend tap_nets $net
    }
  }
  repair_timing -hold -hold_margin $::block_hold_margin
  repair_shift_hold
  if {[llength $tap_nets] == 0} {
    return
  }
  foreach net $tap_nets {
    $net setDoNotTouch 0
  }
  puts "hold repair: [llength $tap_nets] segment tap nets with a margin of $::block_segment_hold_margin ns"
  repair_timing -hold -hold_margin $::block_segment_hold_margin
  repair_shift_hold $::block_segment_hold_margin
}
