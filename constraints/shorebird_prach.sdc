# MODE
# signoff names the mode in SIGNOFF_MODE; synthesis and layout run without it and get func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "shorebird_prach.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# CORE CLOCK
set core_period [expr {$shift ? 40.0 : 6.51}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# RING CLOCK
set ring_period 40.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Both are static within a mode: low in functional operation, high while the chains shift.
set_case_analysis $shift [get_ports scan_en]
# test_mode bypasses the reset synchronizers, so the raw pins reach every reset only in shift.
set_case_analysis $shift [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# CLOCK CROSSINGS
# The clocks are asynchronous. The configuration and status words cross by a request and
# acknowledge handshake that holds them stable for at least two destination cycles, so each
# crossing is bounded to one core period, ignoring tree latency, to keep the word's skew below
# the synchronizer's delay. Hold has no meaning between unrelated edges.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]  ;# configuration words, held by the handshake
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]  ;# status words, held by the handshake
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]  ;# unrelated edges
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]  ;# unrelated edges

source /opt/signoff/sdc.tcl

# SPECTRUM INTERFACE
set spectrum_ns [expr {$shift ? 0.4 * $core_period : 2.9}]
set core_arrival [at_mean_arrival core_clk]
set spectrum_inputs [get_ports {spec_valid spec_data[*] spec_last spec_first}]
set_input_delay {*}$core_arrival -max $spectrum_ns $spectrum_inputs
set_input_delay {*}$core_arrival -min 0.0 $spectrum_inputs
set_output_delay {*}$core_arrival -max $spectrum_ns [get_ports spec_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports spec_ready]

# REPORT INTERFACE
set report_ns [expr {$shift ? 0.4 * $core_period : 3.6}]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_arrival -max $report_ns $report_outputs
set_output_delay {*}$core_arrival -min 0.0 $report_outputs
set_input_delay {*}$core_arrival -max $report_ns [get_ports rpt_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports rpt_ready]

# TEST AND RESET PORTS
set test_ns [expr {0.4 * $core_period}]
set test_inputs [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max $test_ns $test_inputs
set_input_delay {*}$core_arrival -min 0.0 $test_inputs
set_output_delay {*}$core_arrival -max $test_ns [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# RING INTERFACE
set ring_ns [expr {0.4 * $ring_period}]
set ring_arrival [at_mean_arrival ring_clk]
# Chain 7 begins with the ring clock's flops, so its scan input belongs to this interface.
set ring_inputs [get_ports {ring_rst_n ring_in[*] ring_shift ring_capture ring_update scan_in[7]}]
set_input_delay {*}$ring_arrival -max $ring_ns $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max $ring_ns [get_ports {ring_out[*]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {ring_out[*]}]
