# LAYOUT PICTURE
# openroad -exit with FLOW_ROOT, FLOW_BLOCK, FLOW_RESULTS and FLOW_STAGE set, and
# QT_QPA_PLATFORM=offscreen, since the router draws no pictures.
set flow_root $::env(FLOW_ROOT)
set flow_results $::env(FLOW_RESULTS)
set stage $::env(FLOW_STAGE)
source $flow_root/flow/lib/kit.tcl
source $flow_root/flow/$::env(FLOW_BLOCK)/setup.tcl
foreach lef [concat [kit_lef_files] $block_extra_lefs] {
  read_lef $lef
}
read_def $flow_results/$stage.def

# Drawn 2,000 pixels across, whatever the die, without the supply straps and the cells' pins,
# since cells under a pixel are left out; the make rule then scales it down.
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set hidden {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Names} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution [expr {$die_width / 2000.0}] {*}$hidden $flow_results/$stage.png
