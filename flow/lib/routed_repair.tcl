# REPAIR ON EXTRACTED WIRES
# Hold into the SRAMs moved by up to 0.6 ns from the global-route estimate to the extracted
# routes, so timing is repaired once more on extraction and the touched nets are routed again.
# Sign-off's own extraction found a lane path 0.22 ns slower than this one, so setup is
# repaired with block_setup_margin in hand. Slew, capacitance and fanout are repaired first:
# on extracted wires sign-off found long constant and scan-enable nets behind single buffers
# over the slew limit, and a lane's scan output over its capacitance limit.
extract_for_timing $flow_results/routed_repair.spef
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $block_setup_margin
repair_timing -hold -hold_margin $block_hold_margin
repair_shift_hold
detailed_placement
global_route -end_incremental
filler_placement $block_fill_cells
global_connect

lassign [split $block_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $flow_results/final_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
puts "repair on extracted wires: antenna violations [check_antennas -report_file $flow_results/final_antenna.rpt]"
