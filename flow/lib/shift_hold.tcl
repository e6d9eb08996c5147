# SHIFT-MODE HOLD
# The functional constraints hold scan_en low, which leaves the scan paths without a hold check,
# so hold is repaired once more under the shift mode's constraints, which the SDC gives when
# SIGNOFF_MODE is shift. The functional constraints are then read again.
proc repair_shift_hold {} {
  set ::env(SIGNOFF_MODE) shift
  read_sdc $::block_sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::block_hold_margin
  set ::env(SIGNOFF_MODE) func
  read_sdc $::block_sdc
  set_propagated_clock [all_clocks]
}
