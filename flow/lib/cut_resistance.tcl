# CUT RESISTANCE
# The platform's RC settings give Via1 to Via4 2 ohms, TopVia1 0.4 and TopVia2 0.22, where the
# technology LEF, and with it sign-off's extraction, gives 20, 4.0 and 2.2. Called after the
# platform's settings are read, and before extraction, so that the flow extracts what
# sign-off extracts. The release 1.0 top's final stage keeps its own copy of this procedure
# (flow/shorebird_prach/eco.tcl), since its stamp lists that file and release 1.0 must rebuild
# unchanged.
proc use_lef_cut_resistance {lef} {
  set tech [ord::get_db_tech]
  set source [open $lef]
  set layer ""
  set type ""
  set count 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $layer} {
      set layer ""
      set type ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set cut [$tech findLayer $layer]
      if {$cut eq "NULL"} {
        close $source
        error "the technology LEF's cut layer $layer is not in the database"
      }
      $cut setResistance $ohms
      puts "via resistance: $layer $ohms ohm"
      incr count
    }
  }
  close $source
  if {$count == 0} {
    error "no cut resistance found in $lef"
  }
}
