# SCAN SWAP
# The router has no scan insertion, so every flop is replaced here by its scan twin, with the
# same pins and the scan enable on SCE. Until the chains are stitched each SCD reads the flop's
# own output, which keeps the shift path timed and the flop's state in shift. The taps after
# the first of the shift-register lines in block_scan_segments stay plain, because in shift
# they already take the tap before them (flow/lib/floorplan.tcl, segment_tap).
source $flow_root/flow/lib/floorplan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master_name -> q_only size]} {
    continue
  }
  if {[keeps_plain_flop $inst]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$size]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {[dict exists $connections Q]} {
    set shift_source [dict get $connections Q]
  } else {
    set shift_source [dict get $connections Q_N]
  }
  [$scan_inst findITerm SCD] connect $shift_source
  [$scan_inst findITerm SCE] connect $scan_enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops, $kept shift-register taps kept plain"
