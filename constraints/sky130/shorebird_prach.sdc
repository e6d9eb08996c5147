# The sky130 netlist is synthesized for the reference testbench only, never placed or timed.
# Its memories deliver read data after the falling clock edge, which their own timing view
# holds, so this file needs no half-cycle exception.

# CORE CLOCK
create_clock -name core_clk -period 6.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# RING CLOCK
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# TEST CONTROLS
# Both are low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# CLOCK CROSSINGS
# The configuration and status words cross by a handshake that holds them stable, so each
# crossing is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 6.51 -from [get_clocks core_clk] -to [get_clocks ring_clk]  ;# configuration words, held by the handshake
set_max_delay -ignore_clock_latency 6.51 -from [get_clocks ring_clk] -to [get_clocks core_clk]  ;# status words, held by the handshake
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]  ;# unrelated edges
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]  ;# unrelated edges

source /opt/signoff/sdc.tcl

# SPECTRUM AND REPORT INTERFACES
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 2.9 [get_ports {spec_valid spec_data[*] spec_last spec_first}]
set_output_delay {*}$core_arrival -max 2.9 [get_ports spec_ready]
set_output_delay {*}$core_arrival -max 3.6 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core_arrival -max 3.6 [get_ports rpt_ready]

# TEST AND RESET PORTS
set_input_delay {*}$core_arrival -max 2.604 [get_ports {core_rst_n scan_in[*]}]
set_output_delay {*}$core_arrival -max 2.604 [get_ports {scan_out[*]}]

# RING INTERFACE
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$ring_arrival -max 16.0 [get_ports {ring_rst_n ring_in[*] ring_shift ring_capture ring_update}]
set_output_delay {*}$ring_arrival -max 16.0 [get_ports {ring_out[*]}]
