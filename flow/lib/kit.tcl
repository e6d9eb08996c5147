# IHP SG13G2 VIEWS
# The flow platform's copies come first, since sign-off reads those (its technology LEF names
# the via rules that the grid's DEF refers to); the kit supplies the SRAMs that it lacks.
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set kit_site CoreSite
set kit_srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# corner name, cell library, SRAM library suffix
set kit_corners {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
}

# Capacitance scale of each corner on the nominal extraction rules, as sign-off sets it.
set kit_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc kit_view {kind name} {
  set platform $::kit_platform/$kind/$name
  if {[file exists $platform]} {
    return $platform
  }
  return $::kit_root/sg13g2_sram/$kind/$name
}

proc kit_liberty_files {corner} {
  lassign [dict get $::kit_corners $corner] cells suffix
  set files [list $::kit_platform/lib/$cells]
  foreach macro $::kit_srams {
    lappend files [kit_view lib ${macro}_$suffix.lib]
  }
  return $files
}

proc kit_lef_files {} {
  set files [list $::kit_tech_lef $::kit_cell_lef]
  foreach macro $::kit_srams {
    lappend files [kit_view lef $macro.lef]
  }
  return $files
}

# Cells that placement and repair must not use.
set kit_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}
