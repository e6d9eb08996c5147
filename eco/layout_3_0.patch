diff --git a/flow/flow.mk b/flow/flow.mk
index 4373814..3eb0f2b 100644
--- a/flow/flow.mk
+++ b/flow/flow.mk
@@ -19,12 +19,15 @@ views_SCRIPTS := $(STAGE_COMMON) flow/lib/run_views.tcl
 floorplan_OWN := floorplan.tcl
 cts_OWN := clock.tcl
 final_OWN := eco.tcl
+# Library scripts that one level's own files source.
+prach_lane_cts_LIBRARY := flow/lib/clock_structure.tcl
+shorebird_prach_cts_LIBRARY := flow/lib/clock_structure.tcl
 LANE_VIEWS := $(LANE_DIR)/views/prach_lane.lef $(foreach corner,slow typ fast,$(LANE_DIR)/views/prach_lane_$(corner).lib)
 
 flow_env = FLOW_ROOT=$(CURDIR) FLOW_LANE_VIEWS=$(LANE_DIR)/views FLOW_TOOL_HOOKS=$(CURDIR)/$(PNR_HOOKS)
 
 # stage_scripts LEVEL, STAGE
-stage_scripts = $($(2)_SCRIPTS) flow/$(1)/setup.tcl $(addprefix flow/$(1)/,$($(2)_OWN))
+stage_scripts = $($(2)_SCRIPTS) $($(1)_$(2)_LIBRARY) flow/$(1)/setup.tcl $(addprefix flow/$(1)/,$($(2)_OWN))
 
 # stamp_rule STAMP, INPUTS
 define stamp_rule
diff --git a/flow/lib/clock_structure.tcl b/flow/lib/clock_structure.tcl
new file mode 100644
index 0000000..1cac089
--- /dev/null
+++ b/flow/lib/clock_structure.tcl
@@ -0,0 +1,365 @@
+# Needs from the level's clock.tcl: clock_fanout, clock_trunk_cell, clock_tap_cell,
+# clock_tap_sinks, clock_tap_span, clock_leaf_options, clock_pad_cell, clock_balance_window,
+# clock_balance_rounds and clock_macro_lead. Optional: clock_root_location (x y in um, where the
+# root buffer goes, else at the clock pin), clock_block_lead (hardened block master and the
+# insertion delay inside it, in ns) and clock_other_nets (root nets of other clocks, which the
+# tree builder grows whole).
+set block [ord::get_db_block]
+set clock_db [ord::get_db]
+set clock_cells {}
+
+# clock_pin_kind ITERM: sink for a register or macro clock pin, gate for a cell that passes
+# the clock on, other for anything else
+proc clock_pin_kind {iterm} {
+  set master [[$iterm getInst] getMaster]
+  if {[$master isBlock]} {
+    return sink
+  }
+  set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
+  if {$lib_pin ne "" && [get_property $lib_pin is_register_clock]} {
+    return sink
+  }
+  if {[clock_output [$iterm getInst]] ne "NULL"} {
+    return gate
+  }
+  return other
+}
+
+# clock_output INST: the instance's connected output pin, or NULL
+proc clock_output {inst} {
+  foreach iterm [$inst getITerms] {
+    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
+      return $iterm
+    }
+  }
+  return NULL
+}
+
+# pin_point ITERM: {ITERM x y}, in database units
+proc pin_point {iterm} {
+  lassign [$iterm getAvgXY] found x y
+  if {!$found} {
+    set box [[$iterm getInst] getBBox]
+    set x [expr {([$box xMin] + [$box xMax]) / 2}]
+    set y [expr {([$box yMin] + [$box yMax]) / 2}]
+  }
+  return [list $iterm $x $y]
+}
+
+# centre POINTS: mean x and y of {item x y} points
+proc centre {points} {
+  set x 0.0
+  set y 0.0
+  foreach point $points {
+    set x [expr {$x + [lindex $point 1]}]
+    set y [expr {$y + [lindex $point 2]}]
+  }
+  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
+}
+
+# split_groups POINTS COUNT: COUNT groups of near points of about equal size, halving the
+# points across their wider side
+proc split_groups {points count} {
+  if {$count <= 1} {
+    return [list $points]
+  }
+  set xs [lmap point $points {lindex $point 1}]
+  set ys [lmap point $points {lindex $point 2}]
+  set axis 1
+  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
+    set axis 2
+  }
+  set sorted [lsort -integer -index $axis $points]
+  set first_count [expr {$count / 2}]
+  set cut [expr {int(round(double([llength $points]) * $first_count / $count))}]
+  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
+    [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
+}
+
+# groups_of POINTS SIZE: groups of at most SIZE near points
+proc groups_of {points size} {
+  set count [expr {([llength $points] + $size - 1) / $size}]
+  while 1 {
+    set groups [split_groups $points $count]
+    if {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] <= $size} {
+      return $groups
+    }
+    incr count
+  }
+}
+
+# span POINTS: the larger side of the points' bounding box
+proc span {points} {
+  set xs [lmap point $points {lindex $point 1}]
+  set ys [lmap point $points {lindex $point 2}]
+  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
+    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
+}
+
+# clusters_of POINTS SIZE SPAN: groups of at most SIZE points within SPAN, halving the points
+# across their wider side until each group fits
+proc clusters_of {points size span} {
+  if {[llength $points] <= $size && [span $points] <= $span} {
+    return [list $points]
+  }
+  set halves [split_groups $points 2]
+  return [concat [clusters_of [lindex $halves 0] $size $span] [clusters_of [lindex $halves 1] $size $span]]
+}
+
+# clock_buffer NAME CELL LOADS X Y: a buffer centred at X Y that takes the load pins off their
+# net and drives them through the net NAME_net; returns its input pin. The net must not share
+# the buffer's name, or a SPEF reader takes the net's nodes for the buffer's pins.
+proc clock_buffer {name cell loads x y} {
+  set master [$::clock_db findMaster $cell]
+  set inst [odb::dbInst_create $::block $master $name]
+  set net [odb::dbNet_create $::block ${name}_net]
+  $net setSigType CLOCK
+  set source [[lindex $loads 0] getNet]
+  foreach load $loads {
+    $load disconnect
+    $load connect $net
+  }
+  foreach iterm [$inst getITerms] {
+    if {[$iterm getSigType] ne "SIGNAL"} {
+      continue
+    }
+    if {[$iterm getIoType] eq "INPUT"} {
+      $iterm connect $source
+      set input $iterm
+    } elseif {[$iterm getIoType] eq "OUTPUT"} {
+      $iterm connect $net
+    }
+  }
+  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
+  $inst setPlacementStatus PLACED
+  lappend ::clock_cells $inst
+  return $input
+}
+
+foreach name {clock_block_lead clock_other_nets} {
+  if {![info exists $name]} {
+    set $name {}
+  }
+}
+set clock_root [lindex [get_property [lindex [all_clocks] 0] sources] 0]
+set root_port [$block findBTerm [get_full_name $clock_root]]
+set root_net [$root_port getNet]
+
+# GATES AT THEIR REGISTERS
+# Each clock gate goes to the centre of the clock pins that it drives, so that its leaf tree
+# starts in the middle of its registers.
+set gates {}
+set sinks {}
+foreach iterm [$root_net getITerms] {
+  switch [clock_pin_kind $iterm] {
+    gate {
+      lappend gates $iterm
+    }
+    sink {
+      lappend sinks $iterm
+    }
+    default {
+      error "clock structure: [[$iterm getInst] getName] on $clock_root is neither a gate nor a sink"
+    }
+  }
+}
+set leaf_nets {}
+foreach gate $gates {
+  set inst [$gate getInst]
+  set gated_net [[clock_output $inst] getNet]
+  set loads [lmap iterm [$gated_net getITerms] {
+    if {[$iterm getIoType] ne "INPUT"} continue
+    pin_point $iterm
+  }]
+  lassign [centre $loads] x y
+  set master [$inst getMaster]
+  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
+  lappend leaf_nets [$gated_net getName]
+}
+puts "clock structure: [llength $gates] gates moved to their registers"
+
+# TAPS
+# Registers on the clock's own net are grouped by place under taps, and each tap then gets a
+# leaf tree like a gate's. Macro clock pins get taps of their own. Hardened blocks with a
+# clock_block_lead get taps that hang on the root, since their registers see the clock that
+# much after their pins.
+set register_points {}
+set macro_points {}
+set block_points {}
+foreach iterm $sinks {
+  set master [[$iterm getInst] getMaster]
+  if {[dict exists $clock_block_lead [$master getName]]} {
+    lappend block_points [pin_point $iterm]
+  } elseif {[$master isBlock]} {
+    lappend macro_points [pin_point $iterm]
+  } else {
+    lappend register_points [pin_point $iterm]
+  }
+}
+set tap_span [expr {round($clock_tap_span * [$block getDbUnitsPerMicron])}]
+set taps 0
+set tap_inputs {}
+set macro_taps {}
+foreach points [list $register_points $macro_points] {
+  if {![llength $points]} {
+    continue
+  }
+  foreach group [clusters_of $points $clock_tap_sinks $tap_span] {
+    lassign [centre $group] x y
+    set name clock_tap_[incr taps]
+    set input [clock_buffer $name $clock_tap_cell [lmap point $group {lindex $point 0}] $x $y]
+    lappend tap_inputs $input
+    if {$points eq $macro_points} {
+      lappend macro_taps $input
+    }
+    lappend leaf_nets ${name}_net
+  }
+}
+puts "clock structure: [llength $register_points] registers and [llength $macro_points] macro pins under $taps taps"
+set block_taps {}
+if {[llength $block_points]} {
+  foreach group [clusters_of $block_points $clock_tap_sinks $tap_span] {
+    lassign [centre $group] x y
+    lappend block_taps [clock_buffer clock_block_tap_[expr {[llength $block_taps] + 1}] $clock_tap_cell \
+      [lmap point $group {lindex $point 0}] $x $y]
+  }
+  puts "clock structure: [llength $block_points] block clock pins under [llength $block_taps] taps at the root"
+}
+
+# TRUNK
+# Gates and taps are grouped by place, at most clock_fanout to a buffer at the middle of its
+# loads, and those buffers again, until one buffer at the clock pin drives the rest. Every
+# gate and tap thus lies the same number of trunk buffers from the pin.
+set loads [concat $gates $tap_inputs]
+set level 0
+while {[llength $loads] > $clock_fanout - [llength $block_taps]} {
+  incr level
+  set next {}
+  set index 0
+  foreach group [groups_of [lmap iterm $loads {pin_point $iterm}] $clock_fanout] {
+    lassign [centre $group] x y
+    lappend next [clock_buffer clock_trunk_${level}_[incr index] $clock_trunk_cell \
+      [lmap point $group {lindex $point 0}] $x $y]
+  }
+  puts "clock structure: trunk level $level has $index buffers"
+  set loads $next
+}
+if {[info exists clock_root_location]} {
+  lassign [lmap value $clock_root_location {$block micronsToDbu $value}] x y
+} else {
+  set pin_box [$root_port getBBox]
+  set core [$block getCoreArea]
+  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
+  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
+}
+set root [[clock_buffer clock_trunk_root $clock_trunk_cell [concat $loads $block_taps] $x $y] getInst]
+detailed_placement
+
+# LEAVES
+# The tree builder builds only the nets behind the gates and taps, and balances each on its own.
+# Block taps drive their pins directly.
+clock_tree_synthesis -clk_nets [concat $leaf_nets $clock_other_nets] {*}$clock_leaf_options {*}$tool_cts_options
+
+# BALANCE
+# A leaf that reaches its registers early gets a buffer in front of its gate or tap, one at a
+# time, until every leaf ends within clock_balance_window of the latest. Small leaves, which
+# the builder leaves with one level or none, would otherwise come up to 0.8 ns before the
+# largest, and the registers at the ports lie in both. Macro taps aim clock_macro_lead earlier.
+# A block tap aims its block's lead earlier, and where it comes later than that the other
+# leaves are padded up to it instead: while all of them are early, by pads in common at the
+# root, ahead of the trunk, and then one by one.
+proc leaf_sinks {net} {
+  set pins {}
+  foreach iterm [$net getITerms] {
+    if {[$iterm getIoType] ne "INPUT"} {
+      continue
+    }
+    set inst [$iterm getInst]
+    set output [clock_output $inst]
+    if {$output ne "NULL" && [clock_pin_kind $iterm] ne "sink"} {
+      lappend pins {*}[leaf_sinks [$output getNet]]
+    } else {
+      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
+    }
+  }
+  return $pins
+}
+
+set leaves {}
+foreach entry [concat $gates $tap_inputs] {
+  set lead [expr {$entry in $macro_taps ? $clock_macro_lead : 0.0}]
+  lappend leaves [list $entry [leaf_sinks [[clock_output [$entry getInst]] getNet]] $lead]
+}
+set block_leaves {}
+foreach entry $block_taps {
+  set net [[clock_output [$entry getInst]] getNet]
+  set lead [tcl::mathfunc::max {*}[lmap iterm [$net getITerms] {
+    if {[$iterm getIoType] ne "INPUT"} continue
+    dict get $clock_block_lead [[[$iterm getInst] getMaster] getName]
+  }]]
+  lappend leaves [list $entry [leaf_sinks $net] $lead]
+  lappend block_leaves $entry
+}
+set pads 0
+set trunk_pads 0
+for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
+  estimate_parasitics -placement
+  set ends {}
+  set latest 0.0
+  foreach leaf $leaves {
+    set end [tcl::mathfunc::max {*}[lmap pin [lindex $leaf 1] {get_property $pin arrival_max_rise}]]
+    lappend ends $end
+    if {[lindex $leaf 0] in $block_leaves} {
+      set latest [expr {max($latest, $end + [lindex $leaf 2])}]
+    } elseif {[lindex $leaf 2] == 0.0} {
+      set latest [expr {max($latest, $end)}]
+    }
+  }
+  set spare {}
+  foreach leaf $leaves end $ends {
+    if {[lindex $leaf 0] ni $block_leaves} {
+      lappend spare [expr {$latest - [lindex $leaf 2] - $end}]
+    }
+  }
+  if {[llength $spare] && [tcl::mathfunc::min {*}$spare] > $clock_balance_window} {
+    set trunk_loads [lmap iterm [[[clock_output $root] getNet] getITerms] {
+      if {[$iterm getIoType] ne "INPUT" || $iterm in $block_leaves} continue
+      set iterm
+    }]
+    # The first pad drives the trunk's wires, the later ones only the pad before them.
+    set cell [expr {[incr trunk_pads] == 1 ? $clock_trunk_cell : $clock_pad_cell}]
+    lassign [pin_point [clock_output $root]] - x y
+    clock_buffer clock_pad_[incr pads] $cell $trunk_loads $x $y
+    puts [format "clock structure: balance round %d, latest %.3f ns, earliest %.3f ns, trunk padded" \
+      $round $latest [tcl::mathfunc::min {*}$ends]]
+    continue
+  }
+  set early 0
+  set next {}
+  foreach leaf $leaves end $ends {
+    lassign $leaf entry pins lead
+    if {$end < $latest - $lead - $clock_balance_window} {
+      lassign [pin_point $entry] - x y
+      set padded [clock_buffer clock_pad_[incr pads] $clock_pad_cell [list $entry] $x $y]
+      if {$entry in $block_leaves} {
+        lappend block_leaves $padded
+      }
+      set entry $padded
+      incr early
+    }
+    lappend next [list $entry $pins $lead]
+  }
+  set leaves $next
+  puts [format "clock structure: balance round %d, latest %.3f ns, earliest %.3f ns, %d leaves padded" \
+    $round $latest [tcl::mathfunc::min {*}$ends] $early]
+  if {$early == 0} {
+    break
+  }
+}
+detailed_placement
+check_placement -verbose
+
+# The repairs keep the trunk, taps and pads as they are laid.
+foreach inst $clock_cells {
+  $inst setDoNotTouch 1
+}
diff --git a/flow/lib/kit.tcl b/flow/lib/kit.tcl
index 18ffe6b..872b3e3 100644
--- a/flow/lib/kit.tcl
+++ b/flow/lib/kit.tcl
@@ -6,7 +6,8 @@ set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
 set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
 set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
 set kit_site CoreSite
-set kit_srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
+set kit_srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
+  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_64x32_c2}
 
 # corner name, cell library, SRAM library suffix
 set kit_corners {
diff --git a/flow/lib/write_gds.py b/flow/lib/write_gds.py
index 21ba1e4..6dc7464 100644
--- a/flow/lib/write_gds.py
+++ b/flow/lib/write_gds.py
@@ -11,7 +11,8 @@ block = os.environ["FLOW_BLOCK"]
 results = os.environ["FLOW_RESULTS"]
 platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
 srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
-macros = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
+macros = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
+          "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_64x32_c2"]
 
 
 def kit_view(kind, name):
@@ -48,10 +49,13 @@ for cell in layout.each_cell():
 for path in layouts:
     layout.read(path)
 
+# Some cells inside the kit's SRAM layouts are empty by design, but no SRAM placed in the DEF is.
+placed = {instance.cell.name for instance in top.each_inst()}
 missing = []
 for index in top.called_cells():
     cell = layout.cell(index)
-    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_") and cell.name != "sg13g2_fill_1":
+    inside_sram = cell.name.startswith("RM_IHPSG13_") and cell.name not in placed
+    if cell.is_empty() and not inside_sram and cell.name != "sg13g2_fill_1":
         missing.append(cell.name)
 if missing:
     print("cells without a layout: " + " ".join(sorted(set(missing))))
diff --git a/flow/prach_lane/clock.tcl b/flow/prach_lane/clock.tcl
index b007a15..d9707cd 100644
--- a/flow/prach_lane/clock.tcl
+++ b/flow/prach_lane/clock.tcl
@@ -1,8 +1,26 @@
-# CLOCK TREE
-# One tree from core_clk through the instantiated clock gates, whose test enable is scan_en.
-# Clusters of at most eight sinks keep the kit's fanout limit of 8, which binds clock nets too.
-# Clusters span up to 120 um: at 60 um, 581 of the 2,613 tree cells drove three loads or fewer
-# among the rows' scattered flops, against 85 of 2,021 at 120 um, with the same insertion delay
-# (release 1.2's placement, runs/release_2_0.rst).
-clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 120 \
-  -distance_between_buffers 160 {*}$tool_cts_options
+# CLOCK STRUCTURE
+# The tree builder alone balanced the 81 clock gates (test enable scan_en) against the few free
+# registers with a chain of a dozen inverters at the root, and release 2.0's registers saw their
+# clock 2.1 to 2.5 ns after the pin through 23 to 28 levels. The trunk to the gates is therefore
+# laid from the placement (flow/lib/clock_structure.tcl), and the builder adds only the leaves.
+set clock_fanout 8                                   ;# the kit's Liberty limit, clock nets too
+set clock_trunk_cell sg13g2_buf_16
+set clock_tap_cell sg13g2_buf_8
+set clock_tap_sinks 32
+set clock_tap_span 400.0
+
+# Clusters of at most eight sinks keep the fanout limit. Clusters span up to 120 um: at 60 um,
+# 581 of the 2,613 tree cells drove three loads or fewer among the rows' scattered flops,
+# against 85 of 2,021 at 120 um, with the same insertion delay (release 1.2's placement,
+# runs/release_2_0.rst).
+# The builder's own aim of 84 ps at the registers took 127 inv_16 and 761 inv_8 into the leaves,
+# 8,700 um2 over release 2.0's tree, which filled 68.2% of the rows. At 120 ps the slowest
+# register clock pin stays well under the 150 ps that sign-off allows at the typical corner.
+set clock_leaf_options {-sink_clustering_size 8 -sink_clustering_max_diameter 120 -max_slew 0.12}
+set clock_pad_cell sg13g2_buf_1
+set clock_balance_window 0.15
+set clock_balance_rounds 8
+# The SRAMs' read data is the binding path (5.3 ns from clock to output), and their address and
+# data inputs need up to 1.0 ns of hold, so their clock pins are clocked ahead of the registers.
+set clock_macro_lead 0.3
+source $flow_root/flow/lib/clock_structure.tcl
diff --git a/flow/prach_lane/floorplan.tcl b/flow/prach_lane/floorplan.tcl
index de58b8f..391bff1 100644
--- a/flow/prach_lane/floorplan.tcl
+++ b/flow/prach_lane/floorplan.tcl
@@ -1,16 +1,41 @@
 # OUTLINE
 # The rows must hold the synthesized cells, each swapped flop counted as its scan twin, at the
 # specification's utilization. The SRAM stack with its halo takes a column of the full core
-# height, except the rows in its three pin channels, and the logic area beside it grows with
-# the width.
+# height, except the rows in its pin channels, and the logic area beside it grows with the
+# width.
 source $flow_root/flow/lib/floorplan.tcl
 set margin $block_core_margin
 set cell_area [expr {[netlist_cell_area] * $block_area_growth}]
-set stack_width [expr {max([lindex [master_size $block_line_master] 0], [lindex [master_size $block_profile_master] 0])}]
+
+# Each pair of the stack is {upper lower channel}, north to south, by instance name.
+set pairs {}
+set stack_width 0.0
+foreach entry $block_stack {
+  lassign $entry upper_pattern lower_pattern channel
+  set pair {}
+  foreach pattern [list $upper_pattern $lower_pattern] {
+    set found {}
+    foreach inst [[ord::get_db_block] getInsts] {
+      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
+        lappend found $inst
+      }
+    }
+    if {[llength $found] != 1} {
+      error "stack pattern $pattern matches [llength $found] macros"
+    }
+    lappend pair [lindex $found 0]
+    set stack_width [expr {max($stack_width, [inst_width [lindex $found 0]])}]
+  }
+  lappend pairs [concat $pair $channel]
+}
+if {[llength [instances_of_master RM_IHPSG13_*]] != 2 * [llength $pairs]} {
+  error "the stack places [expr {2 * [llength $pairs]}] of [llength [instances_of_master RM_IHPSG13_*]] SRAMs"
+}
+
 set stack_column [expr {$block_stack_inset + $stack_width + $block_macro_halo}]
 set channel_rows 0.0
-foreach channel $block_pin_channels {
-  set channel_rows [expr {$channel_rows + ($channel - 2 * $block_macro_halo) * $stack_width}]
+foreach pair $pairs {
+  set channel_rows [expr {$channel_rows + ([lindex $pair 2] - 2 * $block_macro_halo) * $stack_width}]
 }
 set core_height [expr {$block_height - 2 * $margin}]
 set logic_width [expr {($cell_area / $block_utilization - $channel_rows) / $core_height}]
@@ -25,29 +50,13 @@ source $flow_root/flow/lib/tracks.tcl
 # SRAM STACK
 # Every SRAM has its pins on its bottom edge, so the stack along the outer (west) side is built
 # of pairs facing each other across a pin channel: the lower macro of a pair is mirrored (MX)
-# and the upper one is not. From north to south: the 512-word line's pair, the pair of the
-# 256- and 128-word lines, then the profile pair nearest the spine. The spare height is shared
-# out between the gaps where two pairs meet back to back.
-set lines [instances_of_master $block_line_master]
-set profiles [instances_of_master $block_profile_master]
-if {[llength $lines] != 4 || [llength $profiles] != 2} {
-  error "expected four delay-line and two profile SRAMs, found [llength $lines] and [llength $profiles]"
-}
-set stage1 {}
-set stage23 {}
-foreach inst $lines {
-  if {[llength $stage1] < 2 && [string match $block_stage1_pattern [$inst getName]]} {
-    lappend stage1 $inst
-  } else {
-    lappend stage23 $inst
-  }
-}
-set pairs [list $stage1 $stage23 $profiles]
-
+# and the upper one is not. The spare height is shared out between the gaps where two pairs
+# meet back to back.
 lassign [core_box] core_llx core_lly core_urx core_ury
 set stack_height 0.0
-foreach pair $pairs channel $block_pin_channels {
-  set stack_height [expr {$stack_height + [inst_height [lindex $pair 0]] + [inst_height [lindex $pair 1]] + $channel}]
+foreach pair $pairs {
+  lassign $pair upper lower channel
+  set stack_height [expr {$stack_height + [inst_height $upper] + [inst_height $lower] + $channel}]
 }
 set spare [expr {$core_ury - $core_lly - $stack_height}]
 if {$spare < 2 * $block_macro_halo} {
@@ -57,8 +66,8 @@ set gap [expr {$spare / ([llength $pairs] - 1)}]
 
 set stack_x [snap [expr {$core_llx + $block_stack_inset}] 0.48]
 set top $core_ury
-foreach pair $pairs channel $block_pin_channels {
-  lassign $pair upper lower
+foreach pair $pairs {
+  lassign $pair upper lower channel
   set upper_y [snap [expr {$top - [inst_height $upper]}] 0.01]
   place_fixed $upper $stack_x $upper_y R0
   set lower_y [snap [expr {$upper_y - $channel - [inst_height $lower]}] 0.01]
diff --git a/flow/prach_lane/setup.tcl b/flow/prach_lane/setup.tcl
index 6973aa2..d7cb21f 100644
--- a/flow/prach_lane/setup.tcl
+++ b/flow/prach_lane/setup.tcl
@@ -6,31 +6,36 @@ set block_extra_lefs {}
 proc block_extra_liberty {corner} { return {} }
 
 # OUTLINE
-# The height is the SRAM stack's (1,005 um) with its gaps. The floorplan sets the width from
-# the synthesized cell area at the specification's utilization.
-set block_height 1030.0
+# The height is the SRAM stack's (892.5 um) with two gaps of 10 um and the core margins. The
+# floorplan sets the width from the synthesized cell area at the specification's utilization.
+set block_height 920.0
 set block_core_margin 4.0
 set block_utilization 0.66
-# The clock tree and the repairs add about 4% to the cell area after the scan swap
-# (1.017 to 1.056 mm2 in the routed lane), so the rows are sized for the final cells.
-set block_area_growth 1.05                           ;# release 2.0: 1.04 left 68.8% of the rows filled at a 0.1 ns hold margin
+# The clock tree and the repairs add to the cell area after the scan swap, so the rows are
+# sized for the final cells. At release 2.0's 1.05 the first 3.0 lane, 1,880 um wide, filled
+# 69.3% of its rows with 808,270 um2 of routed cells. At 1.08 the lane was 1,915 um wide, which
+# put the top's channel straps at its die edges (flow/shorebird_prach/floorplan.tcl).
+set block_area_growth 1.085                          ;# release 2.0: 1.05
 # The width goes up to the next 5 um. In 10 um steps, release 2.0's lane at a 0.05 ns hold margin
 # was either 1,950 um wide or, at 1,940 um, filled 68.1% of its rows.
 set block_width_step 5.0
 
 # SRAM STACK
-# Pin channels between the pin edges of each pair, from north to south. Every signal of a pair
-# leaves its channel eastward on Metal3 and Metal5, since the macros block the vertical layers,
-# so a channel's height follows its pin count: about 160 signals of the 32-bit pairs in 60 um,
-# and about 280 of the 64-bit profile pair in 100 um.
-set block_pin_channels {60.0 60.0 100.0}
+# Pairs from north to south, upper and lower macro and the pin channel between them: the
+# stage-0 lines (512 words two a row, 256 words), the stage-1 lines (128 words two a row,
+# 64 words), then the profile pair nearest the spine. Every signal of a pair leaves its channel
+# eastward on Metal3 and Metal5, since the macros block the vertical layers, so a channel's
+# height follows its pin count at about 0.36 um a signal: about 220 signals in each line pair
+# and 280 in the profile pair.
+set block_stack {
+  {*.g_pair256.u_line.* *.g_macro.u_line.* 80.0}
+  {*.g_pair64.u_line.* *.g_macro64.u_line.* 80.0}
+  {*g_bank*1*.u_sram.u_macro *g_bank*0*.u_sram.u_macro 100.0}
+}
 set block_macro_halo 5.0
 # The stack stands clear of the core's west edge, so that wires from pins at the macros' west
 # ends can turn there; flush with the edge, the first gcell of a pin channel ran one track over.
 set block_stack_inset 10.0
-set block_profile_master RM_IHPSG13_1P_256x64_c2_bm_bist
-set block_line_master RM_IHPSG13_2P_256x32_c2_bm_bist
-set block_stage1_pattern {*.g_two_macros.*}          ;# the 512-word line, split over two macros
 
 # PINS
 set block_pin_layer Metal4
diff --git a/flow/shorebird_prach/clock.tcl b/flow/shorebird_prach/clock.tcl
index b0c8041..529bfce 100644
--- a/flow/shorebird_prach/clock.tcl
+++ b/flow/shorebird_prach/clock.tcl
@@ -1,33 +1,59 @@
-# CORE CLOCK TRUNK
-# core_clk enters at the north edge of the channel between the upper lanes, which holds no
-# rows, so the port's driver carries it down the channel to a trunk buffer at the spine's
-# north edge, below the channel and next to the lanes' clock pins at the die centre.
+# CLOCK STRUCTURE
+# The tree builder alone reached the lane pins through ten levels at 2.3 ns and the spine's
+# registers through up to 22 at 4.1 ns, since it balanced them against the lanes' insertion
+# with delay chains at the root. The top therefore takes the lane's designed structure
+# (flow/lib/clock_structure.tcl). core_clk enters at the north edge of the channel between the
+# upper lanes, which holds no rows, so the port's driver carries it down the channel to the
+# root buffer at the spine's north edge, next to the lanes' clock pins at the die centre.
 set block [ord::get_db_block]
-set buffer_master [[ord::get_db] findMaster $clock_tree_buffer]
 lassign [master_size $lane_master] lane_width lane_height
 set spine_north [expr {[$block dbuToMicrons [[$block getDieArea] dy]] - $lane_height}]
-set centre [expr {$lane_width + $lane_channel / 2}]
+set clock_root_location [list [expr {$lane_width + $lane_channel / 2}] [expr {$spine_north - 10.0}]]
 
-set port_net [[$block findBTerm core_clk] getNet]
-set trunk [odb::dbInst_create $block $buffer_master clock_trunk_buffer]
-set trunk_net [odb::dbNet_create $block clock_trunk]
-$trunk_net setSigType CLOCK
-set sinks [$port_net getITerms]
-[$trunk findITerm A] connect $port_net
-[$trunk findITerm X] connect $trunk_net
-foreach iterm $sinks {
-  $iterm disconnect
-  $iterm connect $trunk_net
+set clock_fanout 8                                   ;# the kit's Liberty limit, clock nets too
+set clock_trunk_cell $clock_tree_buffer
+set clock_tap_cell sg13g2_buf_8
+set clock_tap_sinks 32
+set clock_tap_span 400.0
+set clock_leaf_options {-sink_clustering_size 8 -sink_clustering_max_diameter 120 -max_slew 0.12}
+set clock_pad_cell sg13g2_buf_1
+set clock_balance_window 0.15
+set clock_balance_rounds 16
+set clock_macro_lead 0.3                             ;# the buffer SRAMs, as in the lane
+
+# LANE INSERTION
+# The lane pins hang on the root through a tap of their own, and the rest of the tree is
+# balanced so that the spine's registers end with the lanes' registers. The lane's insertion is
+# its slow view's latest clock tree path, read at the slew that a tap gives (about 0.1 ns).
+set lane_view [open $lane_views/prach_lane_slow.lib]
+set lane_liberty [read $lane_view]
+close $lane_view
+set found [regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} \
+  $lane_liberty -> lane_template lane_delays]
+if {$found} {
+  set found [regexp "lu_table_template\\($lane_template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"" \
+    $lane_liberty -> lane_slews]
+}
+if {!$found} {
+  error "clock: no max_clock_tree_path on core_clk in $lane_views/prach_lane_slow.lib"
+}
+set lane_slews [split $lane_slews ,]
+set lane_delays [split $lane_delays ,]
+set tap_slew 0.1
+set lane_insertion [lindex $lane_delays end]
+for {set index 1} {$index < [llength $lane_slews]} {incr index} {
+  set upper [lindex $lane_slews $index]
+  if {$tap_slew <= $upper} {
+    set lower [lindex $lane_slews $index-1]
+    set low [lindex $lane_delays $index-1]
+    set high [lindex $lane_delays $index]
+    set lane_insertion [expr {$low + ($high - $low) * ($tap_slew - $lower) / ($upper - $lower)}]
+    break
+  }
 }
-$trunk setLocation [$block micronsToDbu [expr {$centre - 2.0}]] [$block micronsToDbu [expr {$spine_north - 12.0}]]
-$trunk setPlacementStatus PLACED
-puts "clock: trunk buffer at the channel's end drives [llength $sinks] sinks"
+set clock_block_lead [list $lane_master $lane_insertion]
+puts [format "clock: lane insertion %.3f ns from its slow view" $lane_insertion]
 
-# TREE
-# The tree builder grows the tree from the trunk over the spine and balances the spine's
-# registers against the lanes' insertion delay, which their timing views give as clock tree
-# paths (about 2.3 ns at the slow corner). Taps of a hand-built H-tree, given to the builder as
-# separate nets, were balanced one by one: the lanes then ran 2.4 ns behind the spine's
-# registers and hold repair filled the spine to 83%.
-clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
-  -distance_between_buffers 160 {*}$tool_cts_options
+# ring_clk keeps a tree of the builder's own, at the spine's centre.
+set clock_other_nets [list [[[$block findBTerm ring_clk] getNet] getName]]
+source $flow_root/flow/lib/clock_structure.tcl
diff --git a/flow/shorebird_prach/floorplan.tcl b/flow/shorebird_prach/floorplan.tcl
index 41f5d96..4ae9ab2 100644
--- a/flow/shorebird_prach/floorplan.tcl
+++ b/flow/shorebird_prach/floorplan.tcl
@@ -121,6 +121,13 @@ puts "removed $channel_rows rows from the channels"
 # east lane, so that both join the spine to the TopMetal2 over the lanes.
 lassign $block_channel_straps strap_width strap_pitch strap_spacing
 set strap_offset [expr {fmod($lane_width + $strap_width / 2 + 5.5, $strap_pitch)}]
+# A strap within a few microns of the west or east edge takes its via stack through the
+# spectrum and report pins there: 3.0's first 1,915 um lanes put the VSS strap at 0.5 um and
+# left eleven shorts on those pins. The die is symmetric, so the west edge stands for both.
+set strap_edge [expr {min($strap_offset, fmod($strap_offset + $strap_width + $strap_spacing, $strap_pitch)) - $strap_width / 2}]
+if {$strap_edge < $block_strap_edge_clearance} {
+  error [format "channel straps come %.1f um from the die's west and east edges, under %.1f um" $strap_edge $block_strap_edge_clearance]
+}
 set block_grid [concat [list TopMetal1 $strap_width $strap_pitch $strap_offset $strap_spacing] $block_upper_straps]
 
 # PINS
diff --git a/flow/shorebird_prach/setup.tcl b/flow/shorebird_prach/setup.tcl
index c9c3796..03f8e8b 100644
--- a/flow/shorebird_prach/setup.tcl
+++ b/flow/shorebird_prach/setup.tcl
@@ -17,10 +17,12 @@ set lane_channel 25.0
 set block_utilization 0.66
 # The clock tree, hold repair and the routed repair add about 22% to the spine's cells after
 # the scan swap (536,569 to 653,153 um2 in a routed trial), so the rows are sized for the final cells.
-set block_area_growth 1.18                           ;# 1.22 at a 0.1 ns hold margin
-# The spine's height goes up to the next 5 um. At a 0.05 ns hold margin, 320 um left 63.5% of
-# the core less the macros filled.
-set block_spine_step 5.0
+# With release 3.0's clock structure the routed spine held 639,229 um2 for 641,067 um2 sized at
+# 1.18, and a 319 um spine left 63.7% of the core less the macros filled.
+set block_area_growth 1.17                           ;# release 2.0: 1.18, and 1.22 at a 0.1 ns hold margin
+# The spine's height goes up to the next micron. In 5 um steps release 3.0's 3,865 um die took
+# a 320 um spine, which left 63.6% of the core less the macros filled.
+set block_spine_step 1.0
 
 # SPECTRUM BUFFER
 set block_buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist
@@ -46,6 +48,7 @@ set block_grid_pins TopMetal2
 # TopMetal1 straps come in VSS and VDD pairs (width, pitch, spacing), one pair centred in the
 # channel; the floorplan sets their offset from the lane width. TopMetal2 crosses everything.
 set block_channel_straps {4.0 60.0 6.0}
+set block_strap_edge_clearance 5.0
 set block_upper_straps {TopMetal2 4.0 40.0 10.0 0}
 set block_grid_connects {Metal1 TopMetal1 TopMetal1 TopMetal2}
 set block_macro_grid {
