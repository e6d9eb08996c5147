# print_latency CLOCK GROUPS PROPAGATED: one LATENCY line per group for the late arrival of the
# clock's rising edge at the clock pins of its edge-triggered registers, SRAMs included. GROUPS
# lists {name pattern} pairs, and a register goes to the last group whose pattern matches its pin.
proc print_latency {clock groups propagated} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set full [get_full_name $pin]
    set group {}
    foreach {name pattern} $groups {
      if {[string match $pattern $full]} {
        set group $name
      }
    }
    # An ideal clock arrives at every register at once, whatever its unbuffered nets would take.
    set arrival [expr {$propagated ? [get_property $pin arrival_max_rise] : 0.0}]
    if {![string is double -strict $arrival]} {
      error "print_latency: no arrival of $clock at $full"
    }
    if {$group ne ""} {
      dict lappend arrivals $group $arrival
    }
    dict lappend arrivals all $arrival
  }
  foreach {name pattern} [concat $groups all *] {
    if {![dict exists $arrivals $name]} {
      puts "LATENCY $clock $name 0"
      continue
    }
    set values [dict get $arrivals $name]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "LATENCY %s %s %d %.3f %.3f %.3f %.3f" $clock $name [llength $values] $low $high $mean \
      [expr {$high - $low}]]
  }
}

# print_entry CLOCK LABEL NET: the arrival (late and early, rising) and late slew at every cell
# pin that the net feeds, which inside a lane is the first cell of its clock tree.
proc print_entry {clock label net_name} {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    error "print_entry: no net $net_name"
  }
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max_rise]
    foreach value [list $late $early $slew] {
      if {![string is double -strict $value]} {
        error "print_entry: no arrival or slew of $clock at [get_full_name $pin]"
      }
    }
    puts [format "ENTRY %s %s %s %.4f %.4f %.4f" $clock $label [get_full_name $pin] $late $early $slew]
    incr count
  }
  if {$count == 0} {
    error "print_entry: net $net_name feeds no cell"
  }
}
