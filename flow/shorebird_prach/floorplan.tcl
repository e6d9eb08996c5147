# OUTLINE
# Two rows of lanes with the spine between them. The spine's rows must hold the synthesized
# cells, each flop counted as its scan twin, at the specification's utilization, beside the
# four buffer SRAMs with their halos, so its height follows from the cell area and the die
# width that the lanes set, plus the halos that keep the rows off the lanes.
source $flow_root/flow/lib/floorplan.tcl
set db [ord::get_db]
lassign [master_size $lane_master] lane_width lane_height
set block_width [expr {2 * $lane_width + $lane_channel}]
set cell_area [expr {[netlist_cell_area] * $block_area_growth}]
lassign [master_size $block_buffer_master] buffer_width buffer_height
set buffer_area [expr {4 * ($buffer_width + 2 * $block_macro_halo) * ($buffer_height + 2 * $block_macro_halo)}]
set spine_rows [expr {($cell_area / $block_utilization + $buffer_area) / $block_width}]
set spine_height [expr {10.0 * ceil(($spine_rows + 2 * $block_macro_halo) / 10.0)}]

# Every signal that runs along the spine past a buffer SRAM passes below it on Metal3 and
# Metal5, since the macros block the lower layers, so the spine is never lower than the bank
# and a strip of block_spine_strip below it.
set strip_height [expr {$buffer_height + 2 * $block_macro_halo + $block_spine_strip}]
set spine_height [expr {max($spine_height, 10.0 * ceil($strip_height / 10.0))}]
set block_height [expr {2 * $lane_height + $spine_height}]
puts [format "outline: cell area %.0f um2 with scan flops, %.0f um2 of rows at %.0f%%, spine %.0f um for the rows, %.0f um" \
  $cell_area [expr {$cell_area / $block_utilization}] [expr {100 * $block_utilization}] \
  [expr {$spine_rows + 2 * $block_macro_halo}] $spine_height]

initialize_floorplan -site $kit_site -die_area [list 0 0 $block_width $block_height] \
  -core_area [list 0 0 $block_width $block_height]
source $flow_root/flow/lib/tracks.tcl
puts "die $block_width x $block_height um"

# LANES
# One abstract in four orientations, so that every lane's pin corner meets the spine at the
# die centre: lane 0 north-west (R0), 1 north-east (MY), 2 south-west (MX), 3 south-east (R180).
set east_x [expr {$lane_width + $lane_channel}]
set north_y [expr {$lane_height + $spine_height}]
set lane_sites [dict create \
  0 [list 0.0 $north_y R0] \
  1 [list $east_x $north_y MY] \
  2 [list 0.0 0.0 MX] \
  3 [list $east_x 0.0 R180]]
set lanes [instances_of_master $lane_master]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]"
}
foreach lane $lanes {
  if {![regexp {([0-9]+)[^0-9]*$} [$lane getName] -> index] || ![dict exists $lane_sites $index]} {
    error "no place for lane [$lane getName]"
  }
  lassign [dict get $lane_sites $index] x y orient
  place_fixed $lane $x $y $orient
  puts "lane [$lane getName] at ($x, $y) $orient"
}

# SPECTRUM BUFFER
# The four banks sit against the spine's north edge in two pairs, pins facing south into the
# spine's logic. They stand either at the die's ends, where only the stream ports pass below
# them, or on either side of the lanes' pin span (from the westmost pin of the west lanes to
# its mirror in the east lanes), block_buffer_clearance away from it.
set pin_first $lane_width
set lane_cell [$db findMaster $lane_master]
foreach mterm [$lane_cell getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_first [expr {min($pin_first, [[$mterm getBBox] xMin] / double([$db getDbuPerMicron]))}]
  }
}
set span_west $pin_first
set span_east [expr {$east_x + $lane_width - $pin_first}]
set block [ord::get_db_block]
set buffers [instances_of_master $block_buffer_master]
if {[llength $buffers] != 4} {
  error "expected four spectrum buffer SRAMs, found [llength $buffers]"
}
set buffer_width [inst_width [lindex $buffers 0]]
# The banks' corners go on the global router's 7.2 um grid: a gcell split between the pin
# edge and the open spine kept one track over in global routing.
set buffer_y [snap [expr {$north_y - $block_macro_halo - [inst_height [lindex $buffers 0]]}] $block_gcell]
if {$block_buffer_site eq "ends"} {
  set pair_west [expr {$block_buffer_edge}]
  set pair_east [expr {$block_width - $block_buffer_edge - 2 * $buffer_width - $block_buffer_gap}]
} else {
  set pair_west [expr {$span_west - 2 * $buffer_width - $block_buffer_gap - $block_buffer_clearance}]
  set pair_east [expr {$span_east + $block_buffer_clearance}]
}
set buffer_x [list $pair_west [expr {$pair_west + $buffer_width + $block_buffer_gap}] \
  $pair_east [expr {$pair_east + $buffer_width + $block_buffer_gap}]]
foreach buffer $buffers x $buffer_x {
  place_fixed $buffer [snap $x $block_gcell] $buffer_y R0
  puts "buffer [$buffer getName] at ([snap $x $block_gcell], $buffer_y)"
}

# Soft blockages keep a band of block_buffer_band beyond the halo free of placed cells under
# each bank's pin edge and beside its sides. Without them the spine's logic packed against the
# halo, and single gcells at the east bank's pin edge and south-west corner stayed one or two
# tracks over in global routing. The global placer keeps out of a soft blockage; legalization
# and repair may still use it.
set band [$block micronsToDbu $block_buffer_band]
set halo [$block micronsToDbu $block_macro_halo]
foreach buffer $buffers {
  set box [$buffer getBBox]
  set x0 [expr {[$box xMin] - $halo - $band}]
  set x1 [expr {[$box xMax] + $halo + $band}]
  set y0 [expr {[$box yMin] - $halo - $band}]
  foreach rect [list [list $x0 $y0 $x1 [$box yMin]] [list $x0 $y0 [$box xMin] [$box yMax]] [list [$box xMax] $y0 $x1 [$box yMax]]] {
    set blockage [odb::dbBlockage_create $block {*}$rect]
    $blockage setSoft
  }
}

# KEEP-OUTS
# Rows stop at the lanes and a halo short of the SRAMs. The channels between the lanes carry
# only routing, so they keep no rows, nor do the stubs that the lanes' halos leave between
# them at the spine's edges.
cut_rows -halo_width_x $block_macro_halo -halo_width_y $block_macro_halo
set reach [expr {2 * $block_macro_halo}]
set channel_rows [expr {[remove_rows_inside $lane_width 0 $east_x [expr {$lane_height + $reach}]] +
  [remove_rows_inside $lane_width [expr {$north_y - $reach}] $east_x $block_height]}]
puts "removed $channel_rows rows from the channels"

# GRID STRAPS
# The channel's VSS strap sits 5.5 um from the west lane and the VDD strap as far from the
# east lane, so that both join the spine to the TopMetal2 over the lanes.
lassign $block_channel_straps strap_width strap_pitch strap_spacing
set strap_offset [expr {fmod($lane_width + $strap_width / 2 + 5.5, $strap_pitch)}]
set block_grid [concat [list TopMetal1 $strap_width $strap_pitch $strap_offset $strap_spacing] $block_upper_straps]

# PINS
# Spectrum in on the west end of the spine, reports out on the east end, and the ring, clock,
# reset and test ports on the north edge at the channel, which carries them down to the spine.
set spine_pins [list [expr {$lane_height + 10}] [expr {$north_y - 10}]]
set_io_pin_constraint -pin_names [get_ports {spec_valid spec_ready spec_data[*] spec_last spec_first}] \
  -region left:[join $spine_pins -]
set_io_pin_constraint -pin_names [get_ports {rpt_valid rpt_ready rpt_data[*]}] \
  -region right:[join $spine_pins -]
set_io_pin_constraint -pin_names [get_ports {ring_* core_clk core_rst_n scan_en test_mode scan_in[*] scan_out[*]}] \
  -region top:[expr {$lane_width + 1}]-[expr {$east_x - 1}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers $block_channel_pin_layers -min_distance 1 -min_distance_in_tracks
