# DESIGN
set block_name prach_lane
set block_netlist $flow_results/synth.v
set block_sdc $flow_root/constraints/prach_lane.sdc
set block_extra_lefs {}
proc block_extra_liberty {corner} { return {} }

# OUTLINE
# The height is the SRAM stack's (1,005 um) with its gaps. The floorplan sets the width from
# the synthesized cell area at the specification's utilization.
set block_height 1030.0
set block_core_margin 4.0
set block_utilization 0.66
# The clock tree and the repairs add about 4% to the cell area after the scan swap
# (1.017 to 1.056 mm2 in the routed lane), so the rows are sized for the final cells.
set block_area_growth 1.04

# SRAM STACK
# Pin channels between the pin edges of each pair, from north to south. Every signal of a pair
# leaves its channel eastward on Metal3 and Metal5, since the macros block the vertical layers,
# so a channel's height follows its pin count: about 160 signals of the 32-bit pairs in 60 um,
# and about 280 of the 64-bit profile pair in 100 um.
set block_pin_channels {60.0 60.0 100.0}
set block_macro_halo 5.0
# The stack stands clear of the core's west edge, so that wires from pins at the macros' west
# ends can turn there; flush with the edge, the first gcell of a pin channel ran one track over.
set block_stack_inset 10.0
set block_profile_master RM_IHPSG13_1P_256x64_c2_bm_bist
set block_line_master RM_IHPSG13_2P_256x32_c2_bm_bist
set block_stage1_pattern {*.g_two_macros.*}          ;# the 512-word line, split over two macros

# PINS
set block_pin_layer Metal4
set block_pin_reach 400.0                            ;# bottom edge, from the die centre's corner

# POWER GRID
# Metal1 rails and TopMetal1 straps, which are the lane's supply pins. Metal5 straps cross
# the SRAMs' upright Metal4 supply pins and join them to TopMetal1.
set block_grid_pins TopMetal1
set block_grid {
  TopMetal1 4.0  60.0 20.0 0
}
set block_grid_connects {Metal1 TopMetal1}
set block_macro_grid {
  sram RM_IHPSG13_* {2.0 2.0 2.0 2.0}
  {Metal5 2.0 20.0 5.0 0}
  {Metal4 Metal5 Metal5 TopMetal1}
}

# SCAN
set block_scan_chains 8
set block_scan_clocks core_clk
set block_scan_band 40.0
set block_scan_sync_first {*.meta* *.stage1*}
set block_scan_lanes {}
# Each bit of the IFFT's flop delay lines is one chain segment from its first tap to its last.
set block_scan_segments {*.u_delay.g_flops.u_line.taps}

# PLACEMENT
set block_signal_layers Metal1-Metal5
set block_density 0.70

# CLOCK TREE AND REPAIR
# Setup is repaired with a margin after the tree and on global routes too. On the 1,960 um
# lane, paths at +0.25 ns on global routes lost up to 0.45 ns on extracted wires (single gates
# driving about 70 fF into the stage-0 butterfly and the profile SRAMs' data), where the repair
# on extracted wires found no step worth its area.
set block_early_setup_margin 0.15
set block_setup_margin 0.25                          ;# on extracted wires, for sign-off's extraction
set block_hold_margin 0.1
set block_segment_hold_margin 0.03                   ;# delay-line taps, flow/lib/shift_hold.tcl

# ROUTING
# Fill without decap cells, which break the kit's rule M1.b.
set block_fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
# Metal1 to Metal5 keep 5% of their global-routing capacity for pin access. At 30% the
# profile pair's pin channel overflowed, though its tracks were free, and at 15% the narrow
# gaps between back-to-back SRAMs kept a track or two over. Detailed routing closed at both.
# At 10% the 1,960 um lane kept one gcell one track over at the profile pair's east corner.
set block_layer_adjustments {Metal1-Metal5 0.05}
