# The sky130 netlist is synthesized for the reference testbench only, never placed or timed.
# Its memories deliver read data after the falling clock edge, which their own timing view
# holds, so this file needs no half-cycle exception.

# CORE CLOCK
create_clock -name core_clk -period 6.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# TEST CONTROLS
# Both are low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# As on IHP: the top's side of each flop-to-flop hop takes 60% of the period.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set lane_inputs [get_ports {bc_valid bc_sop bc_data[*] bc_tag[*] cfg_q[*] pdp_ready scan_in[*] core_rst_n}]
set lane_outputs [get_ports {pdp_valid pdp_head pdp_data[*] st_hold scan_out[*]}]
set_input_delay {*}$core_arrival -max 3.9 $lane_inputs
set_input_delay {*}$core_arrival -min 0.0 $lane_inputs
set_output_delay {*}$core_arrival -max 3.9 $lane_outputs
set_output_delay {*}$core_arrival -min 0.0 $lane_outputs
