# OUTLINE
# The rows must hold the synthesized cells, each swapped flop counted as its scan twin, at the
# specification's utilization. The SRAM stack with its halo takes a column of the full core
# height, except the rows in its three pin channels, and the logic area beside it grows with
# the width.
source $flow_root/flow/lib/floorplan.tcl
set margin $block_core_margin
set cell_area [expr {[netlist_cell_area] * $block_area_growth}]
set stack_width [expr {max([lindex [master_size $block_line_master] 0], [lindex [master_size $block_profile_master] 0])}]
set stack_column [expr {$block_stack_inset + $stack_width + $block_macro_halo}]
set channel_rows 0.0
foreach channel $block_pin_channels {
  set channel_rows [expr {$channel_rows + ($channel - 2 * $block_macro_halo) * $stack_width}]
}
set core_height [expr {$block_height - 2 * $margin}]
set logic_width [expr {($cell_area / $block_utilization - $channel_rows) / $core_height}]
set block_width [expr {10.0 * ceil(($stack_column + $logic_width + 2 * $margin) / 10.0)}]
puts [format "outline: cell area %.0f um2 with scan flops, %.0f um2 of rows at %.0f%%, width %.0f um" \
  $cell_area [expr {$cell_area / $block_utilization}] [expr {100 * $block_utilization}] $block_width]

initialize_floorplan -site $kit_site -die_area [list 0 0 $block_width $block_height] \
  -core_area [list $margin $margin [expr {$block_width - $margin}] [expr {$block_height - $margin}]]
source $flow_root/flow/lib/tracks.tcl

# SRAM STACK
# Every SRAM has its pins on its bottom edge, so the stack along the outer (west) side is built
# of pairs facing each other across a pin channel: the lower macro of a pair is mirrored (MX)
# and the upper one is not. From north to south: the 512-word line's pair, the pair of the
# 256- and 128-word lines, then the profile pair nearest the spine. The spare height is shared
# out between the gaps where two pairs meet back to back.
set lines [instances_of_master $block_line_master]
set profiles [instances_of_master $block_profile_master]
if {[llength $lines] != 4 || [llength $profiles] != 2} {
  error "expected four delay-line and two profile SRAMs, found [llength $lines] and [llength $profiles]"
}
set stage1 {}
set stage23 {}
foreach inst $lines {
  if {[llength $stage1] < 2 && [string match $block_stage1_pattern [$inst getName]]} {
    lappend stage1 $inst
  } else {
    lappend stage23 $inst
  }
}
set pairs [list $stage1 $stage23 $profiles]

lassign [core_box] core_llx core_lly core_urx core_ury
set stack_height 0.0
foreach pair $pairs channel $block_pin_channels {
  set stack_height [expr {$stack_height + [inst_height [lindex $pair 0]] + [inst_height [lindex $pair 1]] + $channel}]
}
set spare [expr {$core_ury - $core_lly - $stack_height}]
if {$spare < 2 * $block_macro_halo} {
  error "SRAM stack of $stack_height um does not fit the core height"
}
set gap [expr {$spare / ([llength $pairs] - 1)}]

set stack_x [snap [expr {$core_llx + $block_stack_inset}] 0.48]
set top $core_ury
foreach pair $pairs channel $block_pin_channels {
  lassign $pair upper lower
  set upper_y [snap [expr {$top - [inst_height $upper]}] 0.01]
  place_fixed $upper $stack_x $upper_y R0
  set lower_y [snap [expr {$upper_y - $channel - [inst_height $lower]}] 0.01]
  place_fixed $lower $stack_x $lower_y MX
  puts "sram pair [$upper getName] at y $upper_y R0, [$lower getName] at y $lower_y MX"
  set top [expr {$lower_y - $gap}]
}

# KEEP-OUTS
# Rows stop a halo short of every macro, which also keeps cells out of the back-to-back gaps.
cut_rows -halo_width_x $block_macro_halo -halo_width_y $block_macro_halo

# PINS
# Every lane port faces the spine, so all pins go on the bottom edge at the corner nearest
# the die centre, which the top reaches with the orientation of each lane.
set pin_begin [expr {$block_width - $block_pin_reach}]
set pin_end [expr {$block_width - 8}]
set_io_pin_constraint -direction input -region bottom:$pin_begin-$pin_end
set_io_pin_constraint -direction output -region bottom:$pin_begin-$pin_end
place_pins -hor_layers Metal3 -ver_layers $block_pin_layer -min_distance 1 -min_distance_in_tracks
