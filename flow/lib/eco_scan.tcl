# SCAN OF ECO REGISTERS
# eco_scan_swap runs after a functional ECO's cones are in, before legalisation, and
# eco_scan_stitch after it and before the incremental routing, with the fill cells out. Both
# use eco_apply.tcl's procs, and the nets that they change join eco_touched.
source $::flow_root/flow/lib/floorplan.tcl

# The library's fanout limit, which the scan enable's buffer tree keeps.
set ::eco_scan_fanout 8

proc eco_scan_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The centre of a cell. A flop that is not placed yet stands at the centre of the placed cells
# on its clock net, near where the ECO's seeding will put it.
proc eco_scan_center {inst} {
  if {[dict exists $::eco_scan_estimates [$inst getName]]} {
    return [dict get $::eco_scan_estimates [$inst getName]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_scan_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [eco_scan_um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc eco_scan_is_scan {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] findMTerm SCE] ne "NULL"}]
}

proc eco_scan_is_through {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc eco_scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads on a net, output ports included
proc eco_scan_loads {net} {
  set count [eco_loads $net]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# The net on a flop's Q, made when the netlist reads only Q_N. The release's stitch has the same
# proc, but that script stitches as it is sourced.
proc eco_scan_q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Takes a pin off its net and removes a tie cell that then drives nothing.
proc eco_scan_untie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  lappend ::eco_touched [$net getName]
  if {[llength [$net getBTerms]] > 0 || [eco_scan_loads $net] > 0} {
    return
  }
  set driver [eco_driver $net]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# CHAIN ELEMENTS
# What a scan path reaches at one input pin: a scan flop on SCD, a plain segment tap on D, a
# lockup latch, a lane's scan input, or a cell that it passes through (buffers, inverters,
# delay cells, and the gate in front of a lane scan input on its data pin).
proc eco_scan_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set name [$inst getName]
  if {$::block_scan_lanes ne "" && [[$inst getMaster] getName] eq $::block_scan_lanes} {
    return [expr {[string match scan_in* $pin] ? "lane" : "other"}]
  }
  if {[string match scan_lockup* $name]} {
    return [expr {$pin eq "D" ? "lockup" : "other"}]
  }
  if {[eco_scan_is_scan $inst]} {
    return [expr {$pin eq "SCD" ? "flop" : "other"}]
  }
  if {$pin eq "D" && [keeps_plain_flop $inst]} {
    return tap
  }
  if {[eco_scan_is_through $inst] || ([regexp {_scan_in_gate_[0-9]+$} $name] && $pin eq "A")} {
    return through
  }
  return other
}

# Chain elements that a net reaches, each as {kind term}.
proc eco_scan_reach {net} {
  set found {}
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [eco_scan_kind $iterm]
      if {$kind eq "through"} {
        lappend stack [eco_scan_output_net [$iterm getInst]]
      } elseif {$kind ne "other"} {
        lappend found [list $kind $iterm]
      }
    }
  }
  return $found
}

# CHAINS
# Each chain from its scan_in port, as a list of elements: flops by name, and lockup latches and
# lanes as {lockup NAME} and {lane NAME}. eco_scan_next gets, for every element, the kind and
# input pin of the element after it, and eco_scan_chain_of each flop's chain.
proc eco_scan_trace {} {
  set block [ord::get_db_block]
  set ::eco_scan_next [dict create]
  set ::eco_scan_chain_of [dict create]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend ports [list $index $bterm]
    }
  }
  if {[llength $ports] == 0} {
    error "eco scan: no scan_in port"
  }
  set chains {}
  foreach entry [lsort -integer -index 0 $ports] {
    lassign $entry index port
    set net [$port getNet]
    set current [$port getName]
    set elements {}
    while 1 {
      set found [eco_scan_reach $net]
      if {[llength $found] != 1} {
        error "eco scan: chain $index after [string map {\\ {}} $current] reaches [llength $found] scan inputs"
      }
      lassign [lindex $found 0] kind term
      dict set ::eco_scan_next $current [list $kind $term]
      if {$kind eq "port"} {
        if {[$term getName] ne "scan_out\[$index\]"} {
          error "eco scan: chain $index ends at [$term getName]"
        }
        break
      }
      set inst [$term getInst]
      set current [$inst getName]
      if {$kind in {flop tap}} {
        if {[dict exists $::eco_scan_chain_of $current]} {
          error "eco scan: chain $index reaches [string map {\\ {}} $current] twice"
        }
        dict set ::eco_scan_chain_of $current $index
        lappend elements $current
        set net [[$inst findITerm Q] getNet]
      } elseif {$kind eq "lockup"} {
        lappend elements [list lockup $current]
        set net [[$inst findITerm Q] getNet]
      } else {
        set pin [[$term getMTerm] getName]
        lappend elements [list lane $current]
        set current "$current/$pin"
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
    }
    lappend chains $elements
  }
  return $chains
}

proc eco_scan_flop_count {elements} {
  set count 0
  foreach element $elements {
    if {[llength $element] == 1} {
      incr count
    }
  }
  return $count
}

proc eco_scan_enabled {inst} {
  set net [[$inst findITerm SCE] getNet]
  return [expr {$net ne "NULL" && [dict exists $::eco_scan_enable_nets [$net getName]]
    && [dict get $::eco_scan_enable_nets [$net getName]] == 0}]
}

proc eco_scan_placed_center {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    if {[$inst isPlaced]} {
      lassign [eco_scan_center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc eco_scan_sync_first {name} {
  foreach pattern $::block_scan_sync_first {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc eco_scan_nearest {inst} {
  set name [$inst getName]
  set clock [dict get $::eco_scan_clock_of $name]
  set center [eco_scan_center $inst]
  set sync_first [eco_scan_sync_first $name]
  set best ""
  set best_distance 0
  dict for {candidate entry} $::eco_scan_candidates {
    lassign $entry candidate_clock candidate_center
    if {$candidate_clock ne $clock} {
      continue
    }
    if {$sync_first && [lindex [dict get $::eco_scan_next $candidate] 0] ne "flop"} {
      continue
    }
    set distance [eco_scan_distance $center $candidate_center]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The pin that moves onto the new flop's output: the successor's own input, or the input of the
# buffers and delay cells that serve only the successor, so that a hold buffer stays in front
# of it.
proc eco_scan_branch {term source} {
  while 1 {
    set net [$term getNet]
    if {$net eq $source || [eco_scan_loads $net] != 1} {
      return $term
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return $term
    }
    set inst [$driver getInst]
    if {[regexp {_scan_in_gate_[0-9]+$} [$inst getName]]} {
      set term [$inst findITerm A]
    } elseif {[eco_scan_is_through $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set term $iterm
        }
      }
    } else {
      return $term
    }
  }
}

# The scan enable net of the nearest scan flop whose net has a load to spare.
proc eco_scan_enable_for {inst} {
  set center [eco_scan_center $inst]
  set keyed {}
  foreach donor $::eco_scan_donors {
    lassign $donor name donor_center
    lappend keyed [list [eco_scan_distance $center $donor_center] $name]
  }
  foreach entry [lsort -real -index 0 $keyed] {
    lassign $entry distance name
    set net [[[[ord::get_db_block] findInst $name] findITerm SCE] getNet]
    if {[eco_scan_loads $net] < $::eco_scan_fanout} {
      return [list $net $name $distance]
    }
  }
  error "eco scan: no scan enable net with a load to spare near [string map {\\ {}} [$inst getName]]"
}

# The flops of this level that no chain shifts, by name, after tracing the chains, the clock of
# every register and the nets that carry scan_en. The taps that block_scan_segments keeps plain
# are left out. A flop that is not placed yet is given the centre of the placed cells on its
# clock net.
proc eco_scan_survey {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {![info exists ::eco_touched]} {
    set ::eco_touched {}
  }
  if {![info exists ::eco_scan_rows]} {
    set ::eco_scan_rows [dict create]
  }
  set ::eco_scan_estimates [dict create]
  set ::eco_scan_chains [eco_scan_trace]
  if {![info exists ::eco_scan_before]} {
    set ::eco_scan_before [lmap elements $::eco_scan_chains { eco_scan_flop_count $elements }]
  }

  # CLOCK DOMAINS
  # From the timer, so that flops behind clock gates count with their root clock.
  set ::eco_scan_clock_of [dict create]
  foreach clock $::block_scan_clocks {
    foreach cell [all_registers -clock $clock -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL"} {
        dict set ::eco_scan_clock_of [$inst getName] $clock
      }
    }
  }

  # SCAN ENABLE
  # Nets that carry scan_en, with their polarity, through buffers and inverters from the port.
  set ::eco_scan_enable_nets [dict create]
  set stack [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net inverted
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $::eco_scan_enable_nets [$net getName]]} {
      continue
    }
    dict set ::eco_scan_enable_nets [$net getName] $inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [eco_scan_is_through $inst]} {
        set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
        lappend stack [list [eco_scan_output_net $inst] [expr {$inverted ^ $flip}]]
      }
    }
  }

  # FLOPS OFF THE CHAINS
  set fillers 0
  set unplaced 0
  set ::eco_scan_donors {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fillers
    } elseif {[$master isCore] && ![$inst isPlaced]} {
      incr unplaced
    } elseif {[eco_scan_is_scan $inst] && [$master findMTerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"
        && [eco_scan_enabled $inst]} {
      lappend ::eco_scan_donors [list [$inst getName] [eco_scan_center $inst]]
    }
  }
  if {$fillers > 0} {
    error "eco scan: $fillers fill cells are in place; remove them first, since the scan flops are wider"
  }
  set pending {}
  set failures {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![[$inst getMaster] isCore]} {
      continue
    }
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]
    if {[dict exists $::eco_scan_chain_of $name] || [keeps_plain_flop $inst]} {
      continue
    }
    if {![dict exists $::eco_scan_clock_of $name]} {
      lappend failures "$plain_name: no scan clock ($::block_scan_clocks) reaches it"
      continue
    }
    if {![eco_scan_is_scan $inst]} {
      set master_name [[$inst getMaster] getName]
      if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master_name -> q_only size]
          || [$db findMaster sg13g2_sdfrbp${q_only}_$size] eq "NULL"} {
        lappend failures "$plain_name: no scan twin for $master_name"
        continue
      }
    }
    if {![$inst isPlaced]} {
      set center [eco_scan_placed_center [lmap iterm [[[$inst findITerm CLK] getNet] getITerms] { $iterm getInst }]]
      if {[llength $center] == 0} {
        lappend failures "$plain_name: not placed, and no placed cell shares its clock net"
        continue
      }
      dict set ::eco_scan_estimates $name $center
    }
    lappend pending $name
  }
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "eco scan: ERROR $failure"
    }
    error "eco scan: [llength $failures] flops cannot join a chain"
  }
  set ::eco_scan_unplaced $unplaced
  return $pending
}

# Swaps every flop that no chain shifts for its scan twin, which takes the flop's name, pins,
# place and orientation, and returns the twins. The ECO's own lists of new cells and registers
# are pointed at the twins. The twins are wider, so they are legalised here with every other
# cell held, unless cells still wait for their places, in which case the ECO's own legalisation
# must move them.
proc eco_scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pending [eco_scan_survey]
  set swapped [dict create]
  foreach name $pending {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {[eco_scan_is_scan $inst]} {
      if {![dict exists $::eco_scan_rows $name]} {
        set origin [expr {[$inst isPlaced] ? [$inst getLocation] : {}}]
        dict set ::eco_scan_rows $name [dict create master $master_name scan $master_name origin $origin]
      }
      continue
    }
    if {[$inst isDoNotTouch]} {
      error "eco scan: [string map {\\ {}} $name] is marked do-not-touch"
    }
    regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master_name -> q_only size
    set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$size]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set connections [[$iterm getMTerm] getName] $net
        if {![$net isSpecial]} {
          lappend ::eco_touched [$net getName]
        }
      }
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set cell_index [expr {[info exists ::eco_new_cells] ? [lsearch -exact $::eco_new_cells $inst] : -1}]
    set register_keys {}
    if {[array exists ::eco_new_registers]} {
      foreach key [array names ::eco_new_registers] {
        if {$::eco_new_registers($key) eq $inst} {
          lappend register_keys $key
        }
      }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    if {$placed} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus PLACED
    }
    if {$cell_index >= 0} {
      lset ::eco_new_cells $cell_index $scan_inst
    }
    foreach key $register_keys {
      set ::eco_new_registers($key) $scan_inst
    }
    dict set swapped $name $scan_inst
    dict set ::eco_scan_rows $name [dict create master $master_name scan [$scan_master getName] \
      origin [expr {$placed ? $location : {}}]]
  }

  # LEGALISATION
  if {[dict size $swapped] > 0 && $::eco_scan_unplaced == 0} {
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swapped [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  } elseif {[dict size $swapped] > 0} {
    puts "eco scan: $::eco_scan_unplaced cells are not placed yet; the swapped flops are left to the ECO's legalisation"
  }
  return [dict values $swapped]
}

# Makes every flop of this level that no chain shifts a scan flop, with the scan enable of the
# nearest scan flop, and puts it on the chain whose flop of the same clock lies nearest, right
# after that flop. Writes REPORT and returns the flops that it swapped. Called after the ECO's
# legalisation it stitches by the flops' final places; eco_scan_swap before the legalisation
# lets that place the wider twins at once.
proc eco_scan_stitch {report} {
  set block [ord::get_db_block]
  set swapped [eco_scan_swap]
  set pending [eco_scan_survey]
  puts "eco scan: [llength $pending] flops off the chains; [llength $::eco_scan_chains] chains of\
    [join $::eco_scan_before {, }] flops at this level"
  if {$::eco_scan_unplaced > 0} {
    puts "eco scan: $::eco_scan_unplaced cells are not placed yet; the chains follow estimated places"
  }

  # STITCH
  # The flop that lies nearest a chain flop of its clock goes first, and each inserted flop then
  # counts as a chain flop. No flop goes in before a lockup latch, so the chains change clocks
  # where they did, nor inside a segment line, and a synchronizer's first stage is only placed
  # where another flop follows it.
  set ::eco_scan_candidates [dict create]
  dict for {name chain} $::eco_scan_chain_of {
    set inst [$block findInst $name]
    set kind [lindex [dict get $::eco_scan_next $name] 0]
    if {[eco_scan_is_scan $inst] && $kind ni {lockup tap} && [dict exists $::eco_scan_clock_of $name]} {
      dict set ::eco_scan_candidates $name [list [dict get $::eco_scan_clock_of $name] [eco_scan_center $inst]]
    }
  }
  set ::eco_scan_order {}
  set remaining [lmap name $pending { $block findInst $name }]
  while {[llength $remaining] > 0} {
    set pick ""
    foreach inst $remaining {
      lassign [eco_scan_nearest $inst] predecessor distance
      if {$predecessor eq ""} {
        error "eco scan: [string map {\\ {}} [$inst getName]] has no chain flop of\
          [dict get $::eco_scan_clock_of [$inst getName]] to follow"
      }
      if {$pick eq "" || $distance < $pick_distance} {
        set pick $inst
        set pick_predecessor $predecessor
        set pick_distance $distance
      }
    }
    set inst $pick
    set name [$inst getName]
    set remaining [lsearch -all -inline -not -exact $remaining $inst]

    # scan enable
    set sce [$inst findITerm SCE]
    if {[eco_scan_enabled $inst]} {
      dict set ::eco_scan_rows $name enable [list [[$sce getNet] getName] "" 0.0]
    } else {
      lassign [eco_scan_enable_for $inst] enable_net donor donor_distance
      eco_scan_untie $sce
      $sce connect $enable_net
      lappend ::eco_touched [$enable_net getName]
      dict set ::eco_scan_rows $name enable [list [$enable_net getName] $donor $donor_distance]
    }

    # predecessor, then this flop, then the predecessor's old successor
    set predecessor [$block findInst $pick_predecessor]
    lassign [dict get $::eco_scan_next $pick_predecessor] kind successor
    set source [eco_scan_q_net $predecessor]
    eco_attach [eco_scan_branch $successor $source] [eco_scan_q_net $inst]
    set scd [$inst findITerm SCD]
    eco_scan_untie $scd
    $scd connect $source
    lappend ::eco_touched [$source getName]
    dict set ::eco_scan_next $name [list $kind $successor]
    dict set ::eco_scan_next $pick_predecessor [list flop $scd]

    set chain [dict get $::eco_scan_chain_of $pick_predecessor]
    set elements [lindex $::eco_scan_chains $chain]
    set position [lsearch -exact $elements $pick_predecessor]
    lset ::eco_scan_chains $chain [linsert $elements [expr {$position + 1}] $name]
    dict set ::eco_scan_chain_of $name $chain
    dict set ::eco_scan_candidates $name [list [dict get $::eco_scan_clock_of $name] [eco_scan_center $inst]]
    dict set ::eco_scan_rows $name chain $chain
    dict set ::eco_scan_rows $name predecessor $pick_predecessor
    dict set ::eco_scan_rows $name distance $pick_distance
    lappend ::eco_scan_order $name
  }
  set ::eco_scan_estimates [dict create]
  set ::eco_touched [lsort -unique $::eco_touched]

  # CHECK
  # The chains are traced again from the ports and must hold exactly the flops placed in them.
  set planned $::eco_scan_chains
  set ::eco_scan_chains [eco_scan_trace]
  if {$::eco_scan_chains ne $planned} {
    error "eco scan: the chains traced after stitching differ from the planned ones"
  }
  set after [lmap elements $::eco_scan_chains { eco_scan_flop_count $elements }]
  foreach name $::eco_scan_order {
    if {![dict exists $::eco_scan_chain_of $name] || ![eco_scan_enabled [$block findInst $name]]} {
      error "eco scan: [string map {\\ {}} $name] is not on a chain with its scan enable after stitching"
    }
  }

  # REPORT
  set out [open $report w]
  puts $out [format "%-6s %-18s %13s %12s %6s" chain clocks "flops before" "flops after" lanes]
  for {set chain 0} {$chain < [llength $::eco_scan_chains]} {incr chain} {
    set clocks {}
    set lanes 0
    foreach element [lindex $::eco_scan_chains $chain] {
      if {[llength $element] == 1} {
        set clock [dict get $::eco_scan_clock_of $element]
        if {[lindex $clocks end] ne $clock} {
          lappend clocks $clock
        }
      } elseif {[lindex $element 0] eq "lane"} {
        incr lanes
      }
    }
    puts $out [format "%-6d %-18s %13d %12d %6d" $chain [join $clocks ,] [lindex $::eco_scan_before $chain] \
      [lindex $after $chain] $lanes]
  }
  puts $out ""
  puts $out [join {flop master "scan master" clock chain predecessor "distance um" "moved um" \
    "scan enable net" "enable of" "distance um" "Q loads"} " | "]
  set crowded {}
  set twins 0
  foreach name $::eco_scan_order {
    set inst [$block findInst $name]
    set row [dict get $::eco_scan_rows $name]
    lassign [dict get $row enable] enable_net donor donor_distance
    set loads [eco_scan_loads [[$inst findITerm Q] getNet]]
    set moved -
    if {[llength [dict get $row origin]] > 0 && [$inst isPlaced]} {
      set moved [format %.2f [eco_scan_distance [dict get $row origin] [$inst getLocation]]]
    }
    if {[dict get $row master] ne [dict get $row scan]} {
      incr twins
    }
    puts $out [join [list [string map {\\ {}} $name] [dict get $row master] [dict get $row scan] \
      [dict get $::eco_scan_clock_of $name] [dict get $row chain] [string map {\\ {}} [dict get $row predecessor]] \
      [format %.2f [dict get $row distance]] $moved $enable_net \
      [expr {$donor eq "" ? "its own" : [string map {\\ {}} $donor]}] [format %.2f $donor_distance] $loads] " | "]
    if {$loads > $::eco_scan_fanout} {
      lappend crowded [string map {\\ {}} $name]
    }
  }
  close $out

  # The chain's successor is one more load on the new flop's output. Where that passes the
  # limit, the ECO's repair_design splits the net.
  if {[llength $crowded] > 0} {
    puts "eco scan: [llength $crowded] outputs over the fanout limit of $::eco_scan_fanout: [join $crowded {, }]"
  }
  puts "eco scan: [llength $::eco_scan_order] flops stitched, $twins of them swapped for scan twins,\
    chains of [join $after {, }] flops at this level ($report)"
  unset ::eco_scan_before
  return $swapped
}
