# gatesyn tools/synth.tcl TOP KIT FILELIST SDC NETLIST THREADS [BLACKBOX..]
lassign $argv top kit filelist sdc netlist threads
set blackboxes [lrange $argv 6 end]
set_thread_count $threads

# LIBRARIES
set pdk $::env(PDK_ROOT)
if {$kit eq "ihp"} {
  # The flow platform's views first, as layout and sign-off read them; the kit has the rest.
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set srams $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
  set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_64x32_c2}
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $macros {
    set lib $platform/lib/${macro}_slow_1p08V_125C.lib
    if {![file exists $lib]} {
      set lib $srams/lib/${macro}_slow_1p08V_125C.lib
    }
    read_liberty $lib
  }
  # Without the technology LEF the library's wire-load model roughly doubles the netlist.
  read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    set lef $platform/lef/$macro.lef
    if {![file exists $lef]} {
      set lef $srams/lef/$macro.lef
    }
    read_lef $lef
  }
  # Scan flops come in by swap after the floorplan, and the clock gates only by instance.
  set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlhq* sg13g2_dllr* sg13g2_dlhr* sg13g2_dlhrq* sg13g2_dllrq* sg13g2_einv* sg13g2_ebuf*}
} elseif {$kit eq "sky130"} {
  set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
  set srams $pdk/sky130A/libs.ref/sky130_sram_macros
  # The memory has a typical view only, so the cells are mapped at the same corner.
  read_liberty $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  read_liberty $srams/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef $cells/lef/sky130_fd_sc_hd.lef
  read_lef $srams/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
  set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sdlclkp* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
} else {
  error "unknown kit $kit"
}

# RTL
set files {}
set list [open $filelist]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $list
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$files

# SETTINGS
# Registers stay as written so that the RTL's register names survive into the netlist,
# and none may hold its complement, which equivalence checking would not follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -per_port
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -effort medium
write_netlist $netlist

# REPORTS
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5 -format end
