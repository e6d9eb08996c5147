# CORE CLOCK TRUNK
# core_clk enters at the north edge of the channel between the upper lanes, which holds no
# rows, so the port's driver carries it down the channel to a trunk buffer at the spine's
# north edge, below the channel and next to the lanes' clock pins at the die centre.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_tree_buffer]
lassign [master_size $lane_master] lane_width lane_height
set spine_north [expr {[$block dbuToMicrons [[$block getDieArea] dy]] - $lane_height}]
set centre [expr {$lane_width + $lane_channel / 2}]

set port_net [[$block findBTerm core_clk] getNet]
set trunk [odb::dbInst_create $block $buffer_master clock_trunk_buffer]
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
set sinks [$port_net getITerms]
[$trunk findITerm A] connect $port_net
[$trunk findITerm X] connect $trunk_net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $trunk_net
}
$trunk setLocation [$block micronsToDbu [expr {$centre - 2.0}]] [$block micronsToDbu [expr {$spine_north - 12.0}]]
$trunk setPlacementStatus PLACED
puts "clock: trunk buffer at the channel's end drives [llength $sinks] sinks"

# TREE
# The tree builder grows the tree from the trunk over the spine and balances the spine's
# registers against the lanes' insertion delay, which their timing views give as clock tree
# paths (about 2.3 ns at the slow corner). Taps of a hand-built H-tree, given to the builder as
# separate nets, were balanced one by one: the lanes then ran 2.4 ns behind the spine's
# registers and hold repair filled the spine to 83%.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 160 {*}$tool_cts_options
