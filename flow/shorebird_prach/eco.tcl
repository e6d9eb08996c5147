# ECO
# VIA RESISTANCE
# The platform's RC settings give every via 2 ohms, where the kit's technology LEF gives its
# cuts 20 ohms (Via1 to Via4), 4.0 (TopVia1) and 2.2 (TopVia2). Sign-off's extraction takes
# the LEF's values: on a 2.7 mm scan-enable net to the east banks it read 4,000 ohms where the
# flow read 1,460, and a slew of 2.62 ns at the far pins where the flow read 0.68, so the
# limit was missed by 5% behind a repair with 10% in hand; the flow's setup slack was 0.10 ns
# above sign-off's. The repair on extracted wires and the ECO extract with the LEF's values,
# so that they see the slews and delays that sign-off sees.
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
use_lef_cut_resistance $kit_tech_lef

source $flow_root/flow/lib/routed_repair.tcl

# The routed wires are extracted before the gates below leave nets without wires.
extract_for_timing $flow_results/eco.spef

# LANE SCAN INPUTS
# The RTL ties the lanes' scan inputs low, and the stitch drives them from the spine's last
# chain flops, which toggle in functional mode. Each is gated with the scan enable that the
# lane itself receives, so that with scan_en low the lanes see the RTL's 0 (sign-off's
# equivalence compares the lanes' inputs with scan_en held low) and the chains still shift.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set gates 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $block_hardened_master} {
    continue
  }
  set enable [[$lane findITerm scan_en] getNet]
  if {$enable eq "NULL"} {
    error "[$lane getName] has no scan enable"
  }
  for {set chain 0} {$chain < $block_scan_chains} {incr chain} {
    set pin [$lane findITerm "scan_in\[$chain\]"]
    set data [$pin getNet]
    if {$data eq "NULL"} {
      error "[$lane getName] scan_in\[$chain\] is not stitched"
    }
    set gate [odb::dbInst_create $block $gate_master "[$lane getName]_scan_in_gate_$chain"]
    set gated [odb::dbNet_create $block "[$lane getName]_scan_in_gated_$chain"]
    $pin disconnect
    $pin connect $gated
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $enable
    [$gate findITerm X] connect $gated
    lassign [$pin getAvgXY] found x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gates
  }
}
puts "lane scan inputs: $gates gates"

# SLEW AND CAPACITANCE
# On its own extraction sign-off read three constant-net pins 3% over the slew limit that the
# flow read just under it, so design rules are repaired once more with 10% in hand, together
# with the gates above, and the touched nets are routed again.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $block_hold_margin
repair_shift_hold
detailed_placement
global_route -end_incremental
set antenna_nets [fill_and_route $flow_results/final_drc.rpt $flow_results/final_antenna.rpt]
puts "lane scan inputs and slew: antenna violations $antenna_nets"
