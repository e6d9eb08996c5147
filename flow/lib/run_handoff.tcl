# HAND-OFF VIEWS
# HANDOFF_STEP is a corner (slow, typ, fast), which writes that corner's Liberty, or a mode
# (func, shift), which writes the mode's SDC as the block's boundary sees it. The func session
# also writes the netlist with supplies and, where HANDOFF_LEF names a file, the LEF abstract.
set flow_root $::env(FLOW_ROOT)
set flow_results $::env(FLOW_RESULTS)
set handoff_dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
source $flow_root/flow/$::env(FLOW_BLOCK)/setup.tcl
source $flow_root/flow/lib/kit.tcl
file mkdir $handoff_dir

# The final stage wrote the nominal extraction of this database and its copies scaled as
# sign-off scales the slow and fast corners; typical is the nominal one. HANDOFF_SPEF names
# other files of that kind, as a path without the corner's suffix.
set corner_spef {slow final_slow.spef typ final.spef fast final_fast.spef}
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  set base $::env(HANDOFF_SPEF)
  set corner_spef [list slow ${base}_slow.spef typ $base.spef fast ${base}_fast.spef]
}

# LIBERTY
# One corner per session, from the SDC without its set_driving_cell lines, as for the lane's views.
if {$step in {slow typ fast}} {
  set flow_corner $step
  set source [open $block_sdc]
  set text [read $source]
  close $source
  set flow_sdc $handoff_dir/$block_name.liberty.sdc
  set filtered [open $flow_sdc w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $filtered $line
    }
  }
  close $filtered
  set flow_input_db $flow_results/final.odb
  set flow_tree_built 1
  source $flow_root/flow/lib/read_design.tcl
  read_spef [file join $flow_results [dict get $corner_spef $step]]
  report_parasitic_annotation -report_unannotated
  write_timing_model -library_name ${block_name}_$step $handoff_dir/${block_name}_$step.lib
  exit
}

if {$step ni {func shift}} {
  error "run_handoff: unknown step $step"
}
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne $step} {
  error "run_handoff: SIGNOFF_MODE must be $step"
}

# LIBRARIES AND DESIGN
foreach lef [concat [kit_lef_files] $block_extra_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [kit_liberty_files $corner] [block_extra_liberty $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $flow_results/final.odb

# The wires are read before the SDC, as sign-off does, so that the port budgets count from
# the registers' mean clock arrival on the extracted layout at both corners.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $flow_results [dict get $corner_spef $corner]]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $block_sdc
write_sdc $handoff_dir/${block_name}_$step.sdc

# NETLIST AND ABSTRACT
if {$step eq "func"} {
  write_verilog -include_pwr_gnd $handoff_dir/${block_name}_pwr.v
  if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  }
}
