# POWER GRID
# The block's setup.tcl gives block_grid (layer, width, pitch, offset and spacing of each strap
# set, where spacing 0 spreads the nets evenly), block_grid_pins, block_grid_connects and
# block_macro_grid (name, cells, halo, strap sets and connects of each macro grid).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins $block_grid_pins
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach {layer width pitch offset spacing} $block_grid {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing \
    -extend_to_core_ring
}
foreach {lower upper} $block_grid_connects {
  add_pdn_connect -grid core -layers [list $lower $upper]
}

# MACRO GRID
foreach {name cells halo stripes connects} $block_macro_grid {
  define_pdn_grid -name $name -macro -cells $cells -halo $halo -voltage_domains CORE -grid_over_boundary
  foreach {layer width pitch offset spacing} $stripes {
    add_pdn_stripe -grid $name -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing
  }
  foreach {lower upper} $connects {
    add_pdn_connect -grid $name -layers [list $lower $upper]
  }
}

pdngen
