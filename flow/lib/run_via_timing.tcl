# TIMING UNDER BOTH VIA RESISTANCES
# The final database at the slow and fast corners with the full SDC, extracted once with the
# platform's via resistance and once with the technology LEF's, into views_lef/timing.rpt.
set flow_root $::env(FLOW_ROOT)
set flow_results $::env(FLOW_RESULTS)
set flow_corners {slow fast}
set flow_tree_built 1
source $flow_root/flow/$::env(FLOW_BLOCK)/setup.tcl
set flow_input_db $flow_results/final.odb
source $flow_root/flow/lib/read_design.tcl
source $flow_root/flow/lib/stage.tcl
source $flow_root/flow/lib/cut_resistance.tcl
set view_dir $flow_results/views_lef
file mkdir $view_dir/timing

proc corner_slacks {} {
  set figures {}
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      lappend figures [format %.3f [expr {[sta::worst_slack_scene $scene $check] * 1e9}]]
    }
  }
  return $figures
}

proc worst_endpoints {} {
  with_output_to_variable paths {
    report_checks -path_delay max -corner slow -group_path_count 10 -format end
    report_checks -path_delay min -corner fast -group_path_count 10 -format end
  }
  return $paths
}

# PLATFORM
extract_for_timing $view_dir/timing/platform.spef
set platform [corner_slacks]
set platform_paths [worst_endpoints]

# TECHNOLOGY LEF
use_lef_cut_resistance $kit_tech_lef
extract_for_timing $view_dir/timing/lef.spef
set lef [corner_slacks]
set lef_paths [worst_endpoints]
with_output_to_variable worst_path {
  report_checks -path_delay max -corner slow -path_group core_clk -fields {slew cap} -digits 3
}

# REPORT
set out [open $view_dir/timing.rpt w]
puts $out "via resistance  setup slow  hold slow  setup fast  hold fast"
puts $out [format "%-14s  %10s  %9s  %10s  %9s" platform {*}$platform]
puts $out [format "%-14s  %10s  %9s  %10s  %9s" lef {*}$lef]
puts $out "\nPLATFORM\n$platform_paths"
puts $out "TECHNOLOGY LEF\n$lef_paths"
puts $out $worst_path
close $out
puts "via timing: platform $platform, lef $lef (setup slow, hold slow, setup fast, hold fast)"
