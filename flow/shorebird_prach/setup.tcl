# DESIGN
set block_name shorebird_prach
set block_netlist $flow_results/synth.v
set block_sdc $flow_root/constraints/shorebird_prach.sdc
set lane_views $::env(FLOW_LANE_VIEWS)
set block_extra_lefs [list $lane_views/prach_lane.lef]
proc block_extra_liberty {corner} {
  return [list $::lane_views/prach_lane_$corner.lib]
}

# OUTLINE
# Two rows of two lanes with a channel between the columns and the spine between the rows.
# The lane's size comes from its abstract, and the floorplan sets the spine's height.
set lane_master prach_lane
set block_hardened_master prach_lane
set lane_channel 25.0
set block_utilization 0.66
# The clock tree, hold repair and the routed repair add about 22% to the spine's cells after
# the scan swap (536,569 to 653,153 um2 in a routed trial), so the rows are sized for the final cells.
set block_area_growth 1.22

# SPECTRUM BUFFER
set block_buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist
set block_macro_halo 5.0
set block_buffer_gap 10.0                            ;# between neighbouring SRAMs
set block_spine_strip 100.0                          ;# routing strip below the SRAMs
# The pairs stand 250 um clear of the lanes' pin span, so that the wires that run along the
# spine below them fan out to the lanes' pins over the spine's full height. Next to the span
# the global route overflowed where the two met.
set block_buffer_clearance 250.0
set block_buffer_site ends                           ;# span: beside the lanes' pins; ends: at the die's edges
set block_buffer_edge 40.0                           ;# from the die's edge, for the ends
set block_buffer_band 15.0                           ;# soft blockage beyond the halo
set block_gcell 7.2                                  ;# global-routing grid

# PINS
set block_channel_pin_layers {Metal2 Metal4}

# POWER GRID
# TopMetal2 carries power only. Its straps stay at 4 um, under the 5 um width from which the
# kit's TM2.bR spacing rule applies.
set block_grid_pins TopMetal2
# TopMetal1 straps come in VSS and VDD pairs (width, pitch, spacing), one pair centred in the
# channel; the floorplan sets their offset from the lane width. TopMetal2 crosses everything.
set block_channel_straps {4.0 60.0 6.0}
set block_upper_straps {TopMetal2 4.0 40.0 10.0 0}
set block_grid_connects {Metal1 TopMetal1 TopMetal1 TopMetal2}
set block_macro_grid {
  sram RM_IHPSG13_* {2.0 2.0 2.0 2.0}
  {Metal5 2.0 20.0 5.0 0}
  {Metal4 Metal5 Metal5 TopMetal1}
  lane prach_lane {0 0 0 0}
  {}
  {TopMetal1 TopMetal2}
}

# SCAN
set block_scan_chains 8
set block_scan_clocks {core_clk ring_clk}
set block_scan_band 40.0
set block_scan_sync_first {*.meta* *.stage1*}
set block_scan_lanes prach_lane

# PLACEMENT
# The spine's rows are about half full, so a lower target density spreads the picker and the
# lane hops; at 0.72 they packed into hot spots where global routing stayed one track over.
set block_signal_layers Metal1-TopMetal1
set block_density 0.60
set block_keep_port_buffers 1                         ;# setup repair took ring_shift's and ring_update's out

# CLOCK TREE AND REPAIR
set block_early_setup_margin 0.0                     ;# after the tree and on global routes
set block_setup_margin 0.25                          ;# on extracted wires, for sign-off's extraction
set clock_tree_buffer sg13g2_buf_16                  ;# trunk at the channel's end
set block_hold_margin 0.1

# ROUTING
# Fill without decap cells, which break the kit's rule M1.b.
set block_fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
# TopMetal1 keeps half of its global-routing capacity for the straps; Metal1 to Metal5 keep
# none back. With 15%, 10% and then 5% kept, single gcells stayed one track over, mostly in a
# TopMetal1 strap's column, where the via stacks down to Metal1 leave ten vertical tracks of
# a gcell, and the router noted free tracks in all of them; the spine's cells have their pins on Metal1 and detailed
# routing of such layouts closed without a violation (runs/top_route.rst).
set block_layer_adjustments {Metal1-Metal5 0.0 TopMetal1 0.5}
