# TIMING REPORT
# Until the tree the session holds the slow corner only (1.08 V, 125 C), and from it on the fast
# corner too. The SDC brings the 5% derates and the uncertainties, and clocks are ideal until
# the tree is built.
# Utilization as the plan defines it: standard-cell area, buffers and clock cells included,
# over the placeable area, which is the area of the rows left after the macros and their
# keep-outs were cut out.
proc placeable_utilization {} {
  set block [ord::get_db_block]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
  return [list [expr {$cells / $dbu2}] [expr {$rows / $dbu2}]]
}

# Parasitics come from the placement, the global routes or extraction (placement, global_routing,
# extracted). With the fast corner loaded, hold is reported there and setup at the slow corner.
proc report_stage_timing {stage {parasitics placement}} {
  set file $::flow_results/$stage.timing.rpt
  if {$parasitics eq "extracted"} {
    extract_for_timing $::flow_results/$stage.spef
  } else {
    estimate_parasitics -$parasitics
  }
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 3 -digits 3
  }
  with_output_to_variable summary {
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      report_clock_skew
      report_clock_latency
    }
  }
  lassign [placeable_utilization] cell_area placeable_area
  set utilization [expr {100.0 * $cell_area / $placeable_area}]
  set out [open $file w]
  puts $out "stage $stage corners $::flow_corners wns [format %.3f $wns] tns [format %.3f $tns] hold [format %.3f $hold] hold tns [format %.3f $hold_tns]"
  puts $out "cell area [format %.0f $cell_area] um2, placeable area [format %.0f $placeable_area] um2, utilization [format %.1f $utilization]%"
  puts $out $summary
  puts $out $paths
  close $out
  puts "timing $stage: wns [format %.3f $wns] ns, tns [format %.3f $tns] ns, hold [format %.3f $hold] ns (tns [format %.3f $hold_tns]), utilization [format %.1f $utilization]% ($file)"
}
