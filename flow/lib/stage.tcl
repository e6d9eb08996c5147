# Saves a stage as database, DEF and netlist, so that later stages, signoff and the pictures
# can start from it.
proc save_stage {stage} {
  set base $::flow_results/$stage
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
  puts "saved $base.odb, $base.def and $base.v"
}

# Extracts the routed wires and hands them to the timer through a SPEF file. With the layout
# tool used here, extraction alone leaves the timer without wires (tools/README.rst), so every
# "extracted" figure and repair read zero wire capacitance until this round trip was added.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
