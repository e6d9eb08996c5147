# Saves a stage as database, DEF and netlist, so that later stages, signoff and the pictures
# can start from it.
proc save_stage {stage} {
  set base $::flow_results/$stage
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
  puts "saved $base.odb, $base.def and $base.v"
}
