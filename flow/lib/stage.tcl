# Saves a stage as database, DEF and netlist, so that later stages, signoff and the pictures
# can start from it.
proc save_stage {stage} {
  set base $::flow_results/$stage
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
  puts "saved $base.odb, $base.def and $base.v"
}

# Fills the rows, joins the supplies and routes in detail, writing the router's violations to
# DRC_REPORT; returns the number of nets that check_antennas finds, reported in ANTENNA_REPORT.
proc fill_and_route {drc_report antenna_report} {
  filler_placement $::block_fill_cells
  global_connect
  lassign [split $::block_signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  return [check_antennas -report_file $antenna_report]
}

# Extracts the routed wires and hands them to the timer through a SPEF file. With the layout
# tool used here, extraction alone leaves the timer without wires (tools/README.rst), so every
# "extracted" figure and repair read zero wire capacitance until this round trip was added.
# The kit's rules are nominal; sign-off scales their capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one, so each corner reads the extraction scaled the same way
# (kit_cap_scale in kit.tcl). A lane path missed sign-off by 0.04 ns while the flow read
# +0.278 ns on the nominal extraction.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::flow_corners {
    set scaled [file rootname $spef]_$corner.spef
    exec python3 $::flow_root/flow/lib/scale_spef.py $spef $scaled [dict get $::kit_cap_scale $corner]
    if {[llength $::flow_corners] > 1} {
      read_spef -corner $corner $scaled
    } else {
      read_spef $scaled
    }
  }
}
