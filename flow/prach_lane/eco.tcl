# ECO
source $flow_root/flow/lib/routed_repair.tcl

# METAL1 BESIDE THE SRAMS
# The kit's rule M1.e keeps Metal1 lines 0.22 um apart where one is wider than 0.15 um over a
# parallel run of more than 1 um, and the SRAMs' Metal1 reaches their outline, from which the
# router keeps the plain 0.18 um. Sign-off's deck found one read-data jog 0.18 um above the
# stage-1 BF-I macro. Every net with a Metal1 wire that close to an outline is routed again,
# with a 0.05 um Metal1 band round each SRAM, which is taken away afterwards.
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(0.05 * $dbu)}]
set outlines {}
set bands {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  lappend outlines $x1 $y1 $x2 $y2
  foreach rect [list \
    [list [expr {$x1 - $band}] $y2 [expr {$x2 + $band}] [expr {$y2 + $band}]] \
    [list [expr {$x1 - $band}] [expr {$y1 - $band}] [expr {$x2 + $band}] $y1] \
    [list [expr {$x1 - $band}] $y1 $x1 $y2] \
    [list $x2 $y1 [expr {$x2 + $band}] $y2]] {
    lappend bands [odb::dbObstruction_create $block $metal1 {*}$rect]
  }
}
write_def $flow_results/metal1_check.def
set names [exec python3 $flow_root/flow/lib/metal1_near_macros.py $flow_results/metal1_check.def \
  [expr {round(0.22 * $dbu)}] [expr {round(1.0 * $dbu)}] {*}$outlines]
puts "metal1 beside the SRAMs: [llength $names] nets to route again: $names"
if {[llength $names] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "metal1 beside the SRAMs: no net $name"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set antenna_nets [fill_and_route $flow_results/metal1_drc.rpt $flow_results/metal1_antenna.rpt]
  puts "metal1 beside the SRAMs: antenna violations $antenna_nets"
}
foreach obstruction $bands {
  odb::dbObstruction_destroy $obstruction
}
