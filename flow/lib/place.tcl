# PLACEMENT
# Expects block_density and block_signal_layers from the block's setup.tcl.
set_routing_layers -signal $block_signal_layers

# A first placement by wire length alone gives the scan chains their order.
global_placement -density $block_density -skip_io
source $flow_root/flow/lib/scan_stitch.tcl

# Port buffers give every switching port a driver or load of its own. Where setup repair took
# some out again, the block's setup keeps them from it.
buffer_ports -inputs -outputs
if {[info exists block_keep_port_buffers] && $block_keep_port_buffers} {
  set port_buffers 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$net getITerms] {
      set cell [$pin getInst]
      if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        $cell setDoNotTouch 1
        incr port_buffers
      }
    }
  }
  puts "port buffers kept: $port_buffers"
}
global_placement -timing_driven -routability_driven -density $block_density

# SRAM READ REGISTERS
# Read data arrive 5.5 ns after the clock, which leaves no room for wire, so each flop that
# captures a read bit, and any buffer or inverter pair that timing-driven placement put ahead
# of it, is moved to the row just outside its pin before legalization.
proc read_path_cells {net depth} {
  set cells {}
  foreach load [$net getITerms] {
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {![$load isInputSignal]} {
      continue
    }
    if {[string match sg13g2_sdf* $master]} {
      lappend cells $cell
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind] && $depth < 4} {
      set next [[$cell findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      set behind [read_path_cells $next [expr {$depth + 1}]]
      if {[llength $behind]} {
        lappend cells $cell {*}$behind
      }
    }
  }
  return $cells
}

set block [ord::get_db_block]
set pin_gap [$block micronsToDbu 8.0]
set moved 0
foreach macro [instances_of_master RM_IHPSG13_*] {
  set macro_box [$macro getBBox]
  set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] < $macro_middle} {
      set cell_y [expr {[$macro_box yMin] - $pin_gap}]
    } else {
      set cell_y [expr {[$macro_box yMax] + $pin_gap}]
    }
    foreach cell [read_path_cells [$iterm getNet] 0] {
      $cell setLocation $pin_x $cell_y
      if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} {
        incr moved
      }
    }
  }
}
puts "moved $moved SRAM read registers to their pins"

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement
check_placement -verbose
