# Needs LIBCHECK_VIEW (flat or model), LIBCHECK_CORNER, LIBCHECK_MODEL, LIBCHECK_OUT,
# LIBCHECK_TOP_NETLIST and SIGNOFF_MODE; the flat view also LIBCHECK_LANE_NETLIST,
# LIBCHECK_TOP_SPEF and LIBCHECK_LANE_SPEF.
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $flow_root/flow/lib/kit.tcl

set view $::env(LIBCHECK_VIEW)
set corner $::env(LIBCHECK_CORNER)
set names {LIBCHECK_MODEL LIBCHECK_OUT LIBCHECK_TOP_NETLIST}
if {$view eq "flat"} {
  lappend names LIBCHECK_LANE_NETLIST LIBCHECK_TOP_SPEF LIBCHECK_LANE_SPEF
} elseif {$view ne "model"} {
  error "liberty_flat: unknown view $view"
}
foreach name $names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "liberty_flat: $name is not set"
  }
  if {$name ne "LIBCHECK_OUT" && ![file exists $::env($name)]} {
    error "liberty_flat: $::env($name) not found"
  }
}
set out $::env(LIBCHECK_OUT)
file mkdir $out

# MODEL ARCS
# The clock of every port's checks and clock-to-output arcs in the top's Liberty, and the
# first entry (zero clock slew) of its clock tree delays.
set arcs [dict create]
set tree [dict create]
set pin ""
set kind ""
set source [open $::env(LIBCHECK_MODEL)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
    set related ""
  } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
    set related $name
  } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    set kind $type
    if {$type in {setup_rising hold_rising}} {
      dict set arcs $pin input $related 1
    } elseif {$type eq "rising_edge"} {
      dict set arcs $pin output $related 1
    }
  } elseif {$kind in {min_clock_tree_path max_clock_tree_path} && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
    if {![dict exists $tree $pin $kind]} {
      dict set tree $pin $kind $value
    }
  }
}
close $source
if {[dict size $arcs] == 0} {
  error "liberty_flat: no arcs read from $::env(LIBCHECK_MODEL)"
}

# DESIGN
foreach lib [kit_liberty_files $corner] {
  read_liberty $lib
}
if {$view eq "flat"} {
  read_verilog $::env(LIBCHECK_LANE_NETLIST)
  read_verilog $::env(LIBCHECK_TOP_NETLIST)
  link_design shorebird_prach
} else {
  # The model stands in a wrapper with the top's own ports, taken from its netlist's header.
  read_liberty $::env(LIBCHECK_MODEL)
  set source [open $::env(LIBCHECK_TOP_NETLIST)]
  set header ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(wire|$)} $line] && [string match *input* $header]} {
      break
    }
    append header $line "\n"
  }
  close $source
  if {![regexp {module shorebird_prach \(([^;]*)\);(.*)$} $header -> ports declarations]} {
    error "liberty_flat: no module header in $::env(LIBCHECK_TOP_NETLIST)"
  }
  set ports [regsub -all {\s+} $ports ""]
  set connections [lmap port [split $ports ,] { string cat ".$port" "($port)" }]
  set wrapper $out/model_wrapper_$corner.v
  set target [open $wrapper w]
  puts $target "module shorebird_prach_model ($ports);$declarations"
  puts $target "  shorebird_prach u_model ([join $connections {, }]);"
  puts $target "endmodule"
  close $target
  read_verilog $wrapper
  link_design shorebird_prach_model
}

# CONSTRAINTS
# The committed SDC without its port delays and driving cells, every clock propagated and no
# uncertainty, so that each figure belongs to the block alone. Each port then gets a zero delay
# against the clock of its model arcs.
set source [open $flow_root/constraints/shorebird_prach.sdc]
set text [read $source]
close $source
set constraints $out/${view}_$corner.sdc
set target [open $constraints w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_(input_delay|output_delay|driving_cell)\M} $line]} {
    puts $target $line
  }
}
close $target
read_sdc $constraints
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
dict for {port sides} $arcs {
  foreach side {input output} {
    if {![dict exists $sides $side]} {
      continue
    }
    set extra {}
    foreach clock [dict keys [dict get $sides $side]] {
      set_${side}_delay 0.0 -clock $clock {*}$extra [get_ports $port]
      set extra -add_delay
    }
  }
}
if {$view eq "flat"} {
  read_spef $::env(LIBCHECK_TOP_SPEF)
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(LIBCHECK_LANE_SPEF)
  }
  report_parasitic_annotation
}

# PORT FIGURES
# With zero port delays and no uncertainty: setup = period - setup slack and hold = -hold slack
# at an input; at an output the latest arrival is period - setup slack and the earliest is the
# hold slack.
proc slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    error "liberty_flat: slack '$slack' is not a number ($args)"
  }
  return $slack
}
set count 0
dict for {port sides} $arcs {
  dict for {side clocks} $sides {
    foreach clock [dict keys $clocks] {
      set period [get_property [get_clocks $clock] period]
      if {$side eq "input"} {
        set setup [slack_of -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
        set hold [slack_of -from [get_ports $port] -to [get_clocks $clock] -path_delay min]
        set figures [list setup [expr {$setup eq "" ? "none" : $period - $setup}] \
          hold [expr {$hold eq "" ? "none" : -$hold}]]
      } else {
        set late [slack_of -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
        set early [slack_of -from [get_clocks $clock] -to [get_ports $port] -path_delay min]
        set figures [list output_max [expr {$late eq "" ? "none" : $period - $late}] \
          output_min [expr {$early eq "" ? "none" : $early}]]
      }
      foreach {kind value} $figures {
        if {$value ne "none"} {
          set value [format %.4f $value]
        }
        puts "PORT $port $kind $clock $value"
        incr count
      }
    }
  }
}

# CLOCK INSERTION DELAY
# Flat: the earliest and latest arrival of each clock's rising edge at the clock pins of the
# edge-triggered registers at every level. Model: its clock tree delays at zero clock slew.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$view eq "model"} {
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set value [expr {[dict exists $tree $name $kind] ? [dict get $tree $name $kind] : "none"}]
      puts "TREE $name $kind $value"
    }
    continue
  }
  set early {}
  set late {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $late] == 0} {
    error "liberty_flat: $name reaches no register"
  }
  puts "TREE $name min_clock_tree_path [format %.4f [tcl::mathfunc::min {*}$early]]"
  puts "TREE $name max_clock_tree_path [format %.4f [tcl::mathfunc::max {*}$late]]"
}

puts "LIBCHECK DONE $view $corner $count figures"
