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
if {$tool_final_opt_config ne ""} {
  set_opt_config {*}$tool_final_opt_config
}
repair_timing -setup -setup_margin $block_setup_margin
repair_hold
detailed_placement
global_route -end_incremental
set antenna_nets [fill_and_route $flow_results/final_drc.rpt $flow_results/final_antenna.rpt]
puts "repair on extracted wires: antenna violations $antenna_nets"
