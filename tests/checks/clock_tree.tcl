# Needs TREE_LEVEL, TREE_CORNER, TREE_DEF and TREE_SPEF, and at the top TREE_LANE_LEF and
# TREE_LANE_LIB (the lane's view of the same corner).
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $flow_root/flow/lib/kit.tcl

foreach name {TREE_LEVEL TREE_CORNER TREE_DEF TREE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_tree: $name is not set"
  }
}
set level $::env(TREE_LEVEL)
set corner $::env(TREE_CORNER)
set files [list $::env(TREE_DEF) $::env(TREE_SPEF)]
if {$level eq "shorebird_prach"} {
  foreach name {TREE_LANE_LEF TREE_LANE_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "clock_tree: $name is not set"
    }
    lappend files $::env($name)
  }
}
foreach file $files {
  if {![file exists $file]} {
    error "clock_tree: $file not found"
  }
}

# DESIGN
foreach lef [kit_lef_files] {
  read_lef $lef
}
foreach lib [kit_liberty_files $corner] {
  read_liberty $lib
}
if {$level eq "shorebird_prach"} {
  read_lef $::env(TREE_LANE_LEF)
  read_liberty $::env(TREE_LANE_LIB)
}
read_def $::env(TREE_DEF)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $flow_root/constraints/$level.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TREE_SPEF)

# TREE
# Each clock is followed from its port through buffers, inverters and clock gates. A cell's
# level is the number of tree cells from the port to it and its own, and a sink's level is that
# of the cell that drives it.

# tree_cell_kind ITERM: buffer, inverter or gate when the pin's cell passes the clock on,
# macro, register or diode when the pin is a sink, and other when it is none of these.
set pin_kinds [dict create]
proc tree_cell_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $::pin_kinds $key]} {
    return [dict get $::pin_kinds $key]
  }
  set kind other
  set cell [get_lib_cells -quiet */[$master getName]]
  set lib_pin [get_lib_pins -quiet */$key]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$cell ne "" && [get_property $cell is_buffer]} {
    set kind buffer
  } elseif {$cell ne "" && [get_property $cell is_inverter]} {
    set kind inverter
  } elseif {$lib_pin ne "" && [get_property $lib_pin is_register_clock]} {
    set kind register
  } elseif {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
    set kind gate
  } elseif {![llength [lsearch -all -exact [lmap mterm [$master getMTerms] {$mterm getIoType}] OUTPUT]]} {
    set kind diode
  }
  dict set ::pin_kinds $key $kind
  return $kind
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock_tree: $name has [llength $sources] sources"
  }
  set bterm [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_tree: no net on the port of $name"
  }
  set cells [dict create]
  set sinks [dict create]
  set visited [dict create]
  set front [list [$bterm getNet]]
  set depth 0
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set master [[$inst getMaster] getName]
        set kind [tree_cell_kind $iterm]
        switch $kind {
          buffer - inverter - gate {
            dict incr cells "[expr {$depth + 1}] $kind $master"
            foreach output [$inst getITerms] {
              if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
          register - macro - diode {
            dict lappend sinks "$depth $kind $master" $pin_name
          }
          default {
            dict lappend sinks "$depth other $master" $pin_name
          }
        }
      }
    }
    set front $next
    incr depth
  }

  # STRUCTURE
  puts "\nTREE $name levels [expr {$depth - 1}]"
  foreach key [lsort -integer -index 0 [lsort [dict keys $cells]]] {
    puts "CELLS $name $key [dict get $cells $key]"
  }
  foreach key [lsort -integer -index 0 [lsort [dict keys $sinks]]] {
    puts "SINKS $name $key [llength [dict get $sinks $key]]"
  }

  # ARRIVALS
  # Late rising arrival at every sink pin. The latency report adds the lanes' own insertion.
  foreach key [dict keys $sinks] {
    lassign $key sink_depth kind master
    set values {}
    foreach pin_name [dict get $sinks $key] {
      set arrival [get_property [get_pins $pin_name] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "clock_tree: no arrival of $name at $pin_name"
      }
      lappend values $arrival
    }
    puts [format "ARRIVAL %s %s %d %.4f %.4f" $name $key [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  report_clock_latency -clocks $name -include_internal_latency -digits 3
}
puts "TREE DONE $level $corner"
