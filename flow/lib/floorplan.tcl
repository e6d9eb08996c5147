# FLOORPLAN PROCEDURES

# Instances whose master matches the pattern, sorted by name.
proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Places an instance with its bounding box's lower-left corner at (x, y) microns and fixes it.
proc place_fixed {inst x y orient} {
  set block [ord::get_db_block]
  $inst setOrient $orient
  $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $inst setPlacementStatus FIRM
}

# Place of a flop in a shift-register line that the block stitches as scan segments, as
# {line bit tap}, or empty. block_scan_segments holds patterns of the lines' register arrays,
# whose flops are named ARRAY[tap][bit].
proc segment_tap {inst} {
  if {![info exists ::block_scan_segments]} {
    return {}
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.*)\[([0-9]+)\]\[([0-9]+)\](\$.*)?$} $name -> line tap bit]} {
    return {}
  }
  foreach pattern $::block_scan_segments {
    if {[string match $pattern $line]} {
      return [list $line $bit $tap]
    }
  }
  return {}
}

# Taps after the first of a segment line shift through D and stay plain flops.
proc keeps_plain_flop {inst} {
  set place [segment_tap $inst]
  return [expr {[llength $place] && [lindex $place 2] > 0}]
}

# Standard-cell area of the netlist in um2, every flop that the scan swap replaces counted as its twin.
proc netlist_cell_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    if {[regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} [$master getName] -> q_only size] && ![keeps_plain_flop $inst]} {
      set master [$db findMaster sg13g2_sdfrbp${q_only}_$size]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

proc inst_height {inst} {
  set block [ord::get_db_block]
  return [$block dbuToMicrons [[$inst getMaster] getHeight]]
}

proc inst_width {inst} {
  set block [ord::get_db_block]
  return [$block dbuToMicrons [[$inst getMaster] getWidth]]
}

# Core box in microns as {llx lly urx ury}.
proc core_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { $block dbuToMicrons $value }]
}

# Rounds down to a multiple of the grid.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Removes the rows that lie wholly inside a box in microns, for areas that carry only routing.
proc remove_rows_inside {llx lly urx ury} {
  set block [ord::get_db_block]
  lassign [lmap value [list $llx $lly $urx $ury] { $block micronsToDbu $value }] x0 y0 x1 y1
  set removed 0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMin] >= $x0 && [$bbox yMin] >= $y0 && [$bbox xMax] <= $x1 && [$bbox yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  return $removed
}
