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
diff --git a/flow/prach_lane/setup.tcl b/flow/prach_lane/setup.tcl
index 6a2a70b..3e23b2a 100644
--- a/flow/prach_lane/setup.tcl
+++ b/flow/prach_lane/setup.tcl
@@ -31,7 +31,7 @@ set block_stage1_pattern {*.g_two_macros.*}          ;# the 512-word line, split
 
 # PINS
 set block_pin_layer Metal4
-set block_pin_reach 400.0                            ;# bottom edge, from the die centre's corner
+set block_pin_reach 398.0                            ;# bottom edge, from the die centre's corner, shapes within 400 um
 
 # POWER GRID
 # Metal1 rails and TopMetal1 straps, which are the lane's supply pins. Metal5 straps cross
@@ -53,8 +53,9 @@ set block_scan_clocks core_clk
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
