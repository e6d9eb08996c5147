# MODE
# signoff names the mode in SIGNOFF_MODE; synthesis and layout run without it and get func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "prach_lane.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# CORE CLOCK
set core_period [expr {$shift ? 40.0 : 6.51}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Both are static within a mode: low in functional operation, high while the chains shift.
set_case_analysis $shift [get_ports scan_en]
# test_mode bypasses the reset synchronizer, so the raw pin reaches every reset only in shift.
set_case_analysis $shift [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Every lane port is registered next to its pin, and the top registers its side next to the lane,
# so each hop is one period from flop to flop. The top's share is its clock-to-output and up to
# 400 um of buffered spine wire (about 1.5 ns at the slow corner), rounded up to 60% of the
# period. The lane keeps the other 40% (2.6 ns) for its pin-to-flop and flop-to-pin wiring.
# In shift every port gets 40% of the 40 ns period.
set outside_share [expr {$shift ? 0.4 : 0.6}]
set outside_ns [expr {$outside_share * $core_period}]
set lane_inputs [get_ports {bc_valid bc_sop bc_data[*] bc_tag[*] cfg_q[*] pdp_ready scan_en test_mode scan_in[*] core_rst_n}]
set lane_outputs [get_ports {pdp_valid pdp_head pdp_data[*] st_hold scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max $outside_ns $lane_inputs
set_input_delay {*}$core_arrival -min 0.0 $lane_inputs
set_output_delay {*}$core_arrival -max $outside_ns $lane_outputs
set_output_delay {*}$core_arrival -min 0.0 $lane_outputs
