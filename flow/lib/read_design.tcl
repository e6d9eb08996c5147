# Needs flow_root, flow_results, flow_corner (or a list in flow_corners) and the block's
# setup.tcl; reads flow_input_db when set, else the netlist.
source $flow_root/flow/lib/kit.tcl
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
  source $::env(FLOW_TOOL_HOOKS)
}
foreach name {tool_cts_options tool_final_opt_config} {
  if {![info exists $name]} {
    set $name {}
  }
}

# LIBRARIES
foreach lef [kit_lef_files] {
  read_lef $lef
}
foreach lef $block_extra_lefs {
  read_lef $lef
}
if {![info exists flow_corners]} {
  set flow_corners [list $flow_corner]
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [concat [kit_liberty_files $corner] [block_extra_liberty $corner]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [kit_liberty_files $flow_corner] [block_extra_liberty $flow_corner]] {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists flow_input_db]} {
  read_db $flow_input_db
} else {
  read_verilog $block_netlist
  link_design $block_name
}

# CONSTRAINTS
if {![info exists flow_sdc]} {
  set flow_sdc $block_sdc
}
# Behind the tree the port budgets count from the registers' mean clock arrival, which the
# SDC finds once clock_tree_built is set.
if {[info exists flow_tree_built] && $flow_tree_built} {
  set ::clock_tree_built 1
}
read_sdc $flow_sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DATA SLEW
# A level may hold the layout's repairs to a slew limit of its own (block_max_data_slew), under
# the library's, so that a weak gate on a long net into a register is sized or buffered even
# where the repair's price of area would leave it. Sign-off keeps the library's limit.
if {[info exists block_max_data_slew]} {
  set_max_transition $block_max_data_slew [current_design]
}
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use
