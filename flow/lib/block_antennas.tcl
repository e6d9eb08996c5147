# ANTENNA DIODES AT HARDENED BLOCKS
# A block's abstract carries no antenna values, so a net that crosses its edge can break the
# rule in the GDS while the router's check passes. Each net into a block gets a diode beside the
# block's pin, and each net out of one a diode beside every gate it drives. Expects
# block_hardened_master from the level's setup.tcl.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $::diode_master "block_antenna_$::diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}

foreach lane [instances_of_master $block_hardened_master] {
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # The pins lie on the lane's spine edge, so the diode goes just outside it.
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y < [$lane_box yMin] + [$lane_box dy] / 2 ? [$lane_box yMin] - [$block micronsToDbu 4.0] : [$lane_box yMax] + [$block micronsToDbu 1.0]}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $lane} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
global_connect
detailed_placement
puts "block antennas: $diodes diodes"
