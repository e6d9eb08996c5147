# Applies a patch of eco_cones.py to the open database: new registers and cells, the cones'
# nets, and the changed endpoints. Registers are found by their base name, which synthesis and
# layout share; brackets in the database's names carry a backslash.
# A later ECO on an ECO's database names what it makes with a prefix of its own
if {![info exists ::eco_prefix]} {
  set ::eco_prefix eco
}

proc eco_plain {name} {
  return [string map {"\\" ""} $name]
}

proc eco_base {name} {
  regsub {\$_[A-Z0-9_]+$} [eco_plain $name] "" base
  return $base
}

proc eco_escaped {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# The net on an instance's pin, made if the pin is open.
proc eco_pin_net {inst pin} {
  set iterm [eco_pin $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::eco_block "${::eco_prefix}_open_[incr ::eco_open_nets]"]
    $iterm connect $net
  }
  return $net
}

proc eco_register {base} {
  if {[info exists ::eco_new_registers($base)]} {
    return $::eco_new_registers($base)
  }
  if {![info exists ::eco_registers($base)]} {
    error "no register $base in the database"
  }
  return $::eco_registers($base)
}

proc eco_reference {words} {
  set kind [lindex $words 0]
  switch $kind {
    new {
      set name [lindex $words 1]
      set net [$::eco_block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block $name]
      }
      return $net
    }
    register - newreg {
      return [eco_pin_net [eco_register [lindex $words 1]] [lindex $words 2]]
    }
    instance {
      set inst [$::eco_block findInst [eco_escaped [lindex $words 1]]]
      if {$inst eq "NULL"} {
        error "no instance [lindex $words 1]"
      }
      return [eco_pin_net $inst [lindex $words 2]]
    }
    default {
      error "patch reference '$words' is not handled"
    }
  }
}

# NETS WITH ROOM
# A new register joins its reference's clock net where the net's driver has a load to spare
# under the library's fanout limit of 8. Otherwise it joins the net at the same depth of the
# same tree, under the nearest common buffer, that has room and whose driver lies nearest the
# reference. Repair buffers reset and constant nets that the new registers fill, but leaves
# clock nets alone.
proc eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The single input net of a buffer or inverter, or NULL.
proc eco_buffer_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [lindex $inputs 0]
}

# Nets DEPTH buffer stages below NET.
proc eco_nets_below {net depth} {
  if {$depth == 0} {
    return [list $net]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [eco_buffer_input [$iterm getInst]] eq "NULL"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[eco_nets_below [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc eco_room_net {net reference} {
  if {[eco_loads $net] < 8} {
    return $net
  }
  # A full constant net gets a tie cell of its own.
  set driver [eco_driver $net]
  if {$driver ne "NULL" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] "${::eco_prefix}_tie_[incr ::eco_ties]"]
    set tied [odb::dbNet_create $block "${::eco_prefix}_tie_net_$::eco_ties"]
    [$tie findITerm [[$driver getMTerm] getName]] connect $tied
    lappend ::eco_new_cells $tie
    return $tied
  }
  lassign [$reference getLocation] x y
  set ancestor $net
  for {set depth 1} {$depth <= 3} {incr depth} {
    set driver [eco_driver $ancestor]
    if {$driver eq "NULL"} {
      break
    }
    set ancestor [eco_buffer_input [$driver getInst]]
    if {$ancestor eq "NULL"} {
      break
    }
    set best NULL
    set best_distance 0
    foreach candidate [eco_nets_below $ancestor $depth] {
      if {[eco_loads $candidate] >= 8} {
        continue
      }
      lassign [[[eco_driver $candidate] getInst] getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      return $best
    }
  }
  error "no net at the depth of [$net getName] has room"
}

proc eco_attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_touched [$net getName]
}

proc eco_apply {patch} {
  set ::eco_block [ord::get_db_block]
  set db [ord::get_db]
  set ::eco_touched {}
  set ::eco_open_nets 0
  set ::eco_ties 0
  array unset ::eco_registers
  array unset ::eco_new_registers
  set ::eco_new_cells {}
  foreach inst [$::eco_block getInsts] {
    set ::eco_registers([eco_base [$inst getName]]) $inst
  }

  set source [open $patch]
  set lines [split [read $source] "\n"]
  close $source
  set counts [dict create]
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    set words [split $line " "]
    set kind [lindex $words 0]
    dict incr counts $kind
    switch $kind {
      register {
        lassign $words - base master_name full
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "no master $master_name"
        }
        set inst [odb::dbInst_create $::eco_block $master [eco_escaped $full]]
        set ::eco_new_registers($base) $inst
        lappend ::eco_new_cells $inst
      }
      cell {
        lassign $words - name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "no master $master_name"
        }
        lappend ::eco_new_cells [odb::dbInst_create $::eco_block $master $name]
      }
      drive {
        lassign $words - cell pin net_name
        eco_attach [eco_pin [$::eco_block findInst $cell] $pin] [eco_reference [list new $net_name]]
      }
      connect {
        set inst [$::eco_block findInst [lindex $words 1]]
        eco_attach [eco_pin $inst [lindex $words 2]] [eco_reference [lrange $words 3 end]]
      }
      endpoint {
        set target [lindex $words 1]
        switch $target {
          register - newreg {
            set inst [eco_register [lindex $words 2]]
          }
          instance {
            set inst [$::eco_block findInst [eco_escaped [lindex $words 2]]]
          }
          default {
            error "endpoint '$line' is not handled"
          }
        }
        eco_attach [eco_pin $inst [lindex $words 3]] [eco_reference [lrange $words 4 end]]
      }
      follow {
        lassign $words - base pin reference
        set other [eco_register $reference]
        set net [[eco_pin $other $pin] getNet]
        if {$net eq "NULL"} {
          error "$reference has nothing on $pin"
        }
        if {[$net getSigType] eq "CLOCK"} {
          set net [eco_room_net $net $other]
        }
        eco_attach [eco_pin [eco_register $base] $pin] $net
      }
      default {
        error "unread patch line '$line'"
      }
    }
  }
  puts "eco patch: $counts"
}

# DEAD LOGIC
# Removes every cell whose outputs drive nothing, repeatedly, leaving the cells that already
# drove nothing before the patch. Antenna diodes count as no load, and go with their net.
proc eco_dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
        break
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          set loaded 1
          break
        }
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend dead $inst
    }
  }
  return $dead
}

proc eco_remove_dead {keep} {
  set removed {}
  set kept [dict create]
  foreach inst $keep {
    dict set kept [$inst getName] 1
  }
  while 1 {
    set round {}
    foreach inst [eco_dead_cells] {
      if {![dict exists $kept [$inst getName]]} {
        lappend round $inst
      }
    }
    if {[llength $round] == 0} {
      break
    }
    foreach inst $round {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $nets {
        set driven 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driven 1
          }
        }
        if {!$driven && [llength [$net getBTerms]] == 0} {
          foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
              lappend removed [[$other getInst] getName]
              odb::dbInst_destroy [$other getInst]
            }
          }
          lappend ::eco_touched [$net getName]
          if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
          }
        } else {
          lappend ::eco_touched [$net getName]
        }
      }
    }
  }
  return $removed
}

# PLACEMENT OF NEW CELLS
# A new register starts on the register whose clock it shares, a new gate at the centre of the
# placed cells it connects to; the legaliser then moves only these.
proc eco_seed_locations {} {
  set block [ord::get_db_block]
  set placed [dict create]
  foreach base [array names ::eco_new_registers] {
    set inst $::eco_new_registers($base)
    set clock [[$inst findITerm CLK] getNet]
    foreach iterm [$clock getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [$other getPlacementStatus] ne "NONE" && ![dict exists $placed [$other getName]]} {
        lassign [$other getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
        break
      }
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set pending 0
    foreach inst $::eco_new_cells {
      if {[dict exists $placed [$inst getName]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          set status [$peer getPlacementStatus]
          if {$status eq "NONE" || ([lsearch -exact $::eco_new_cells $peer] >= 0 && ![dict exists $placed [$peer getName]])} {
            continue
          }
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        incr pending
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
    if {$pending == 0} {
      break
    }
  }
  if {$pending > 0} {
    error "$pending new cells have no placed neighbour"
  }
}

# CLOCK LEAVES
# A leaf buffer that new registers join was sized for the sinks that it had, and the smallest
# ones then break the clock slew limit. Each of those is given MASTER, and is returned to be
# legalised with the new cells.
proc eco_size_leaves {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set sized {}
  set seen [dict create]
  foreach base [lsort [array names ::eco_new_registers]] {
    set driver [eco_driver [[$::eco_new_registers($base) findITerm CLK] getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]] || [[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} {
      continue
    }
    dict set seen [$inst getName] 1
    $inst swapMaster $master
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend ::eco_touched [$net getName]
      }
    }
    lappend sized $inst
  }
  return $sized
}

# Locks every placed cell but the new ones, and returns the locked cells' names.
proc eco_hold_start_cells {movable} {
  set names [dict create]
  foreach inst $movable {
    dict set names [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held [$inst getName]
    }
  }
  return $held
}

proc eco_release {held} {
  set block [ord::get_db_block]
  set lost {}
  foreach name $held {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend lost $name
      continue
    }
    $inst setPlacementStatus PLACED
  }
  if {[llength $lost] > 0} {
    error "[llength $lost] locked cells are gone: [lrange $lost 0 9]"
  }
}

# Nets whose pins changed lose their wires, so that the router draws them again.
proc eco_unroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
