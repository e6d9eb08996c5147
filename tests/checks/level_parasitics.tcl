# Needs CHECK_LEVEL, CHECK_DEF and CHECK_SPEF, and CHECK_LANE_LEF at the top.
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $flow_root/flow/lib/kit.tcl

foreach name {CHECK_LEVEL CHECK_DEF CHECK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "level_parasitics: $name is not set"
  }
}
set def_file $::env(CHECK_DEF)
set spef_file [file normalize $::env(CHECK_SPEF)]
if {![file exists $def_file]} {
  error "level_parasitics: $def_file not found"
}

# LIBRARIES
foreach lef [kit_lef_files] {
  read_lef $lef
}
if {$::env(CHECK_LEVEL) eq "shorebird_prach"} {
  read_lef $::env(CHECK_LANE_LEF)
}
foreach lib [kit_liberty_files slow] {
  read_liberty $lib
}

# PARASITICS
# Routed wires are extracted, and a placed layout's wires estimated.
read_def $def_file
source $kit_platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $spef_file
  puts "PARASITICS extracted from the routed wires of $def_file"
} else {
  estimate_parasitics -placement -spef_file $spef_file
  puts "PARASITICS estimated from the placement of $def_file"
}
if {![file exists $spef_file] || [file size $spef_file] == 0} {
  error "level_parasitics: no parasitics written to $spef_file"
}
