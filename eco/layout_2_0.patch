diff --git a/flow/prach_lane/clock.tcl b/flow/prach_lane/clock.tcl
index 9c3b62b..b007a15 100644
--- a/flow/prach_lane/clock.tcl
+++ b/flow/prach_lane/clock.tcl
@@ -1,5 +1,8 @@
 # CLOCK TREE
 # One tree from core_clk through the instantiated clock gates, whose test enable is scan_en.
 # Clusters of at most eight sinks keep the kit's fanout limit of 8, which binds clock nets too.
-clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
+# Clusters span up to 120 um: at 60 um, 581 of the 2,613 tree cells drove three loads or fewer
+# among the rows' scattered flops, against 85 of 2,021 at 120 um, with the same insertion delay
+# (release 1.2's placement, runs/release_2_0.rst).
+clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 120 \
   -distance_between_buffers 160 {*}$tool_cts_options
diff --git a/flow/prach_lane/floorplan.tcl b/flow/prach_lane/floorplan.tcl
index a914a89..de58b8f 100644
--- a/flow/prach_lane/floorplan.tcl
+++ b/flow/prach_lane/floorplan.tcl
@@ -14,7 +14,7 @@ foreach channel $block_pin_channels {
 }
 set core_height [expr {$block_height - 2 * $margin}]
 set logic_width [expr {($cell_area / $block_utilization - $channel_rows) / $core_height}]
-set block_width [expr {10.0 * ceil(($stack_column + $logic_width + 2 * $margin) / 10.0)}]
+set block_width [expr {$block_width_step * ceil(($stack_column + $logic_width + 2 * $margin) / $block_width_step)}]
 puts [format "outline: cell area %.0f um2 with scan flops, %.0f um2 of rows at %.0f%%, width %.0f um" \
   $cell_area [expr {$cell_area / $block_utilization}] [expr {100 * $block_utilization}] $block_width]
 
diff --git a/flow/prach_lane/setup.tcl b/flow/prach_lane/setup.tcl
index 6a2a70b..6973aa2 100644
--- a/flow/prach_lane/setup.tcl
+++ b/flow/prach_lane/setup.tcl
@@ -13,7 +13,10 @@ set block_core_margin 4.0
 set block_utilization 0.66
 # The clock tree and the repairs add about 4% to the cell area after the scan swap
 # (1.017 to 1.056 mm2 in the routed lane), so the rows are sized for the final cells.
-set block_area_growth 1.04
+set block_area_growth 1.05                           ;# release 2.0: 1.04 left 68.8% of the rows filled at a 0.1 ns hold margin
+# The width goes up to the next 5 um. In 10 um steps, release 2.0's lane at a 0.05 ns hold margin
+# was either 1,950 um wide or, at 1,940 um, filled 68.1% of its rows.
+set block_width_step 5.0
 
 # SRAM STACK
 # Pin channels between the pin edges of each pair, from north to south. Every signal of a pair
@@ -31,7 +34,7 @@ set block_stage1_pattern {*.g_two_macros.*}          ;# the 512-word line, split
 
 # PINS
 set block_pin_layer Metal4
-set block_pin_reach 400.0                            ;# bottom edge, from the die centre's corner
+set block_pin_reach 398.0                            ;# bottom edge, from the die centre's corner, shapes within 400 um
 
 # POWER GRID
 # Metal1 rails and TopMetal1 straps, which are the lane's supply pins. Metal5 straps cross
@@ -53,8 +56,9 @@ set block_scan_clocks core_clk
 set block_scan_band 40.0
 set block_scan_sync_first {*.meta* *.stage1*}
 set block_scan_lanes {}
-# Each bit of the IFFT's flop delay lines is one chain segment from its first tap to its last.
-set block_scan_segments {*.u_delay.g_flops.u_line.taps}
+# Each bit of a short flop delay line, and of each clock-gated segment of a longer one, is one
+# chain segment from its first tap to its last.
+set block_scan_segments {*.u_delay.g_flops.u_line.g_shift.taps *.u_delay.g_flops.u_line.g_ring.g_segment*.taps}
 
 # PLACEMENT
 set block_signal_layers Metal1-Metal5
@@ -65,10 +69,16 @@ set block_density 0.70
 # lane, paths at +0.25 ns on global routes lost up to 0.45 ns on extracted wires (single gates
 # driving about 70 fF into the stage-0 butterfly and the profile SRAMs' data), where the repair
 # on extracted wires found no step worth its area.
-set block_early_setup_margin 0.15
+set block_early_setup_margin 0.4                     ;# 0.15 and 0.3 left release 2.0 0.11 ns short when extracted
 set block_setup_margin 0.25                          ;# on extracted wires, for sign-off's extraction
-set block_hold_margin 0.1
+# A hold margin of 0.1 ns on extracted wires put 1,629 buffers on endpoints that already met
+# hold, and the worst stayed at +0.041 ns. At 0.05 ns the routed lane had 6,800 um2 less.
+set block_hold_margin 0.05
 set block_segment_hold_margin 0.03                   ;# delay-line taps, flow/lib/shift_hold.tcl
+# Release 2.0's first routed lane missed setup by 0.393 ns on extracted wires behind an a221oi_1
+# that drove 58 fF into the stage-0 butterfly's output register at a slew of 1.19 ns, which the
+# repair left for its area. Data nets are therefore held to 0.6 ns in the layout's repairs.
+set block_max_data_slew 0.6
 
 # ROUTING
 # Fill without decap cells, which break the kit's rule M1.b.
@@ -77,4 +87,6 @@ set block_fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
 # profile pair's pin channel overflowed, though its tracks were free, and at 15% the narrow
 # gaps between back-to-back SRAMs kept a track or two over. Detailed routing closed at both.
 # At 10% the 1,960 um lane kept one gcell one track over at the profile pair's east corner.
-set block_layer_adjustments {Metal1-Metal5 0.05}
+# The 1,930 um lane of release 2.0 kept three gcells one track over at 5%, beside the stack's
+# middle pair and at a clock-gate cluster, and none at 0%; its detailed routing closed clean.
+set block_layer_adjustments {Metal1-Metal5 0.0}
diff --git a/flow/shorebird_prach/eco.tcl b/flow/shorebird_prach/eco.tcl
index ec3bf46..518e821 100644
--- a/flow/shorebird_prach/eco.tcl
+++ b/flow/shorebird_prach/eco.tcl
@@ -88,6 +88,40 @@ puts "lane scan inputs: $gates gates"
 # with the gates above, and the touched nets are routed again.
 remove_fillers
 global_route -start_incremental
+
+# LANE TEST INPUTS
+# The timer gives no slew to a net that case analysis holds constant (test_mode, and scan_en in
+# func), so the repairs leave its driver as it is, while sign-off reads its slew all the same.
+# Release 2.0's first tops drove lane 2's scan_en and lane 0's test_mode from setup repair's
+# one-drive buffers among the spine's flops, at 0.82 and 0.74 ns against the lane pins' 0.59 ns,
+# and a four-drive driver still left 0.66 ns. Each lane's scan_en and test_mode therefore get a
+# buffer of their own beside the pin.
+set pin_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
+set pin_buffers 0
+foreach lane [$block getInsts] {
+  if {[[$lane getMaster] getName] ne $block_hardened_master} {
+    continue
+  }
+  foreach name {scan_en test_mode} {
+    set pin [$lane findITerm $name]
+    set net [$pin getNet]
+    if {$net eq "NULL"} {
+      error "[$lane getName] $name is not connected"
+    }
+    set buffer [odb::dbInst_create $block $pin_buffer_master "[$lane getName]_${name}_buffer"]
+    set buffered [odb::dbNet_create $block "[$lane getName]_${name}_buffered"]
+    $pin disconnect
+    $pin connect $buffered
+    [$buffer findITerm A] connect $net
+    [$buffer findITerm X] connect $buffered
+    lassign [$pin getAvgXY] found x y
+    $buffer setLocation $x $y
+    $buffer setPlacementStatus PLACED
+    incr pin_buffers
+  }
+}
+puts "lane test inputs: $pin_buffers buffers"
+
 repair_design -slew_margin 10 -cap_margin 10
 repair_timing -hold -hold_margin $block_hold_margin
 repair_shift_hold
diff --git a/flow/shorebird_prach/floorplan.tcl b/flow/shorebird_prach/floorplan.tcl
index 051ae4b..41f5d96 100644
--- a/flow/shorebird_prach/floorplan.tcl
+++ b/flow/shorebird_prach/floorplan.tcl
@@ -11,7 +11,7 @@ set cell_area [expr {[netlist_cell_area] * $block_area_growth}]
 lassign [master_size $block_buffer_master] buffer_width buffer_height
 set buffer_area [expr {4 * ($buffer_width + 2 * $block_macro_halo) * ($buffer_height + 2 * $block_macro_halo)}]
 set spine_rows [expr {($cell_area / $block_utilization + $buffer_area) / $block_width}]
-set spine_height [expr {10.0 * ceil(($spine_rows + 2 * $block_macro_halo) / 10.0)}]
+set spine_height [expr {$block_spine_step * ceil(($spine_rows + 2 * $block_macro_halo) / $block_spine_step)}]
 
 # Every signal that runs along the spine past a buffer SRAM passes below it on Metal3 and
 # Metal5, since the macros block the lower layers, so the spine is never lower than the bank
diff --git a/flow/shorebird_prach/setup.tcl b/flow/shorebird_prach/setup.tcl
index e687ea6..c9c3796 100644
--- a/flow/shorebird_prach/setup.tcl
+++ b/flow/shorebird_prach/setup.tcl
@@ -17,7 +17,10 @@ set lane_channel 25.0
 set block_utilization 0.66
 # The clock tree, hold repair and the routed repair add about 22% to the spine's cells after
 # the scan swap (536,569 to 653,153 um2 in a routed trial), so the rows are sized for the final cells.
-set block_area_growth 1.22
+set block_area_growth 1.18                           ;# 1.22 at a 0.1 ns hold margin
+# The spine's height goes up to the next 5 um. At a 0.05 ns hold margin, 320 um left 63.5% of
+# the core less the macros filled.
+set block_spine_step 5.0
 
 # SPECTRUM BUFFER
 set block_buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist
@@ -70,9 +73,13 @@ set block_keep_port_buffers 1                         ;# setup repair took ring_
 
 # CLOCK TREE AND REPAIR
 set block_early_setup_margin 0.0                     ;# after the tree and on global routes
-set block_setup_margin 0.25                          ;# on extracted wires, for sign-off's extraction
+# Release 2.0's top: at 0.25 ns the repair on extracted wires added 2,172 buffers and filled 69.2%
+# of the spine's rows, at 0.20 ns 1,797 (68.5%), at 0.15 ns 1,420 (67.9%) and at 0.10 ns none
+# (66.0% of the rows, but 63.5% of the core less the macros). Sign-off read the top 0.065 ns
+# better than the flow.
+set block_setup_margin 0.15                          ;# on extracted wires, for sign-off's extraction
 set clock_tree_buffer sg13g2_buf_16                  ;# trunk at the channel's end
-set block_hold_margin 0.1
+set block_hold_margin 0.05                           ;# 0.1 ns cost 3,729 buffers on extracted wires
 
 # ROUTING
 # Fill without decap cells, which break the kit's rule M1.b.
