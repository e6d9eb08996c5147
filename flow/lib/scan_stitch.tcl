# SCAN STITCH
# Runs after a first global placement, so that each chain follows the flops' places. Expects
# block_scan_chains, block_scan_clocks (clocks in chain order, the first one's flops spread over
# every chain and each further clock's flops leading the last chain), block_scan_band (height of
# the snake's bands), block_scan_sync_first (name patterns of synchronizer first stages),
# block_scan_lanes (lane master, or empty) and optionally block_scan_segments from the block's
# setup.tcl.
source $flow_root/flow/lib/floorplan.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc dbu {microns} {
  return [[ord::get_db_block] micronsToDbu $microns]
}

# Orders flops in a snake of horizontal bands, west to east and back.
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / [dbu $band])}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  # lsort is stable, so the second sort keeps the order along each band.
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted { lindex $item 3 }]
}

# The net on a flop's Q, made if the netlist reads only Q_N.
proc scan_output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Disconnects a pin or port from its net, and removes a tie cell once it drives nothing.
proc untie {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  $term disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    } elseif {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      return
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    untie $iterm
  }
  $iterm connect $net
}

proc is_sync_first_stage {inst} {
  foreach pattern $::block_scan_sync_first {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Flops of each clock, from the timer, so that flops behind clock gates count with their root.
set domains {}
foreach clock $block_scan_clocks {
  set insts {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  dict set domains $clock [snake_order $insts $block_scan_band]
}

# SEGMENTS
# Each bit of a shift-register line in block_scan_segments enters its chain at the first tap,
# a scan flop, and leaves it at the last; the plain taps between shift through D. Elsewhere
# a flop is a segment of its own.
set lines {}
foreach inst [$block getInsts] {
  set place [segment_tap $inst]
  if {[llength $place]} {
    lassign $place line bit tap
    dict set lines [list $line $bit] $tap $inst
  }
}
set segment_tails {}
set segment_lengths {}
dict for {line taps} $lines {
  set depth [dict size $taps]
  set previous ""
  for {set tap 0} {$tap < $depth} {incr tap} {
    if {![dict exists $taps $tap]} {
      error "scan stitch: [join $line { bit }] has no tap $tap"
    }
    set inst [dict get $taps $tap]
    set is_scan [string match sg13g2_sdf* [[$inst getMaster] getName]]
    if {$is_scan != ($tap == 0)} {
      error "scan stitch: [$inst getName] is [expr {$is_scan ? {} : {not }}]a scan flop"
    }
    if {$tap > 0 && [[$inst findITerm D] getNet] ne [[$previous findITerm Q] getNet]} {
      error "scan stitch: [$inst getName] does not read [$previous getName]"
    }
    set previous $inst
  }
  if {$depth > 1} {
    dict set segment_tails [dict get $taps 0] $previous
    dict set segment_lengths [dict get $taps 0] $depth
  }
}

proc segment_tail {flop} {
  if {[dict exists $::segment_tails $flop]} {
    return [dict get $::segment_tails $flop]
  }
  return $flop
}

proc segment_length {flop} {
  if {[dict exists $::segment_lengths $flop]} {
    return [dict get $::segment_lengths $flop]
  }
  return 1
}

# CHAINS
# The first clock's segments are cut into runs of the snake with equal flop counts. A segment
# that would overrun a cut waits while the single flops after it fill the chain, and then opens
# the next one; any still waiting at the snake's end go to the chain in which their middle
# falls. A chain never ends on a synchronizer's first stage, which would then drive a port or
# another clock's flop: such a flop trades places with the segment before it.
set main_clock [lindex $block_scan_clocks 0]
set main_flops [dict get $domains $main_clock]
set count 0
foreach flop $main_flops {
  incr count [segment_length $flop]
}

proc chain_end {chain} {
  return [expr {($chain + 1) * $::count / $::block_scan_chains}]
}

set last_chain [expr {$block_scan_chains - 1}]
set runs [lrepeat $block_scan_chains {}]
set chain 0
set position 0
set waiting {}
foreach flop $main_flops {
  set length [segment_length $flop]
  if {$chain < $last_chain && $length > 1 && $position + $length > [chain_end $chain]} {
    lappend waiting $flop
    continue
  }
  lset runs $chain end+1 $flop
  incr position $length
  while {$chain < $last_chain && $position >= [chain_end $chain]} {
    incr chain
    set ready $waiting
    set waiting {}
    foreach segment $ready {
      if {$chain < $last_chain && $position + [segment_length $segment] > [chain_end $chain]} {
        lappend waiting $segment
      } else {
        lset runs $chain end+1 $segment
        incr position [segment_length $segment]
      }
    }
  }
}
foreach flop $waiting {
  set middle [expr {$position + ([segment_length $flop] - 1) / 2}]
  while {$chain < $last_chain && $middle >= [chain_end $chain]} {
    incr chain
  }
  lset runs $chain end+1 $flop
  incr position [segment_length $flop]
}
set chains {}
foreach run $runs {
  lappend chains [list [list $main_clock $run]]
}
foreach clock [lrange $block_scan_clocks 1 end] {
  set segment [list $clock [dict get $domains $clock]]
  lset chains end [linsert [lindex $chains end] 0 $segment]
}

set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set latches 0
set chain_lengths {}
set segments 0

for {set chain 0} {$chain < $block_scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  set length 0
  set previous_clock ""
  foreach segment [lindex $chains $chain] {
    lassign $segment clock flops
    if {[llength $flops] > 1 && [is_sync_first_stage [lindex $flops end]]} {
      set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
    }
    # A lockup latch, open while the launching clock is low, holds the last bit of one clock's
    # segment for half a cycle so that the next clock's first flop cannot race it.
    if {$previous_clock ne "" && $previous_clock ne $clock} {
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lassign [$previous_flop getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr latches
    }
    foreach flop $flops {
      connect_input [$flop findITerm SCD] $net
      set previous_flop [segment_tail $flop]
      set net [scan_output_net $previous_flop]
      incr length [segment_length $flop]
      if {$previous_flop ne $flop} {
        incr segments
      }
    }
    set previous_clock $clock
  }

  # Through the lanes, lane 0 first, at the top level.
  foreach lane [instances_of_master $block_scan_lanes] {
    connect_input [$lane findITerm "scan_in\[$chain\]"] $net
    set lane_out [$lane findITerm "scan_out\[$chain\]"]
    set net [$lane_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$lane getName]_scan_out_$chain"]
      $lane_out connect $net
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  untie $port
  $port connect $net
  lappend chain_lengths $length
}
if {$segments != [dict size $segment_tails]} {
  error "scan stitch: $segments of [dict size $segment_tails] shift-register segments on the chains"
}
puts "scan stitch: $block_scan_chains chains of [join $chain_lengths {, }] flops, $latches lockup latches,\
  $segments shift-register segments"
