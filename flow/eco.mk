# FUNCTIONAL ECOS
# The release's RTL, bench and layouts stay as they are. Each ECO applies its patches in eco/
# to a copy of the tree, after those of the ECO before it, and synthesizes the copy's RTL again.
# The cones that changed against the netlist before go into the previous layout's final database
# by a script, and the bench runs in the copy (eco/README.rst).
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/instance_map.patch
ECO2_PATCHES := $(ECO_PATCHES) eco/rtl_1_2.patch eco/bench_1_2.patch eco/instance_map_1_2.patch
ECO_TREE_INPUTS := $(RTL_IHP) $(RTL_SKY130) designs/shorebird_prach.json $(wildcard tb/*.sv) \
  $(wildcard model/*.py) $(wildcard tests/cases/*/*.hex) tests/tests.mk
ECO_SCRIPTS := $(STAGE_COMMON) flow/lib/run_eco.tcl flow/lib/eco_apply.tcl flow/lib/cut_resistance.tcl \
  flow/lib/shift_hold.tcl flow/lib/floorplan.tcl flow/shorebird_prach/setup.tcl $(PNR_HOOKS)
ECO_LANE_VIEWS := $(LANE_VIEWS_LEF_DIR)
ECO_CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(LANE_DIR)/views/prach_lane.lef

# functional_eco NAME, DIR, PATCHES, START, OLD_NETLIST, RUN_SETTINGS, EXTRA_SCRIPTS
# Targets NAME, NAME-tree, NAME-bench, NAME-sky130, NAME-synth, NAME-patch and NAME-design.
define functional_eco
.PHONY: $(1) $(1)-tree $(1)-bench $(1)-sky130 $(1)-synth $(1)-patch $(1)-design

$(1): $(2)/final.gds $(2)/final.png $(2)/shorebird_prach.json

# PATCHED TREE
$$(eval $$(call stamp_rule,$(2)/stamps/tree.md5,$(3) $$(ECO_TREE_INPUTS)))
$(2)/tree/.patched: $(2)/stamps/tree.md5
	rm -rf $(2)/tree
	mkdir -p $(2)/tree
	rsync -a --exclude /build --exclude /.git --exclude /.ci ./ $(2)/tree/
	for patch in $(3); do patch -d $(2)/tree -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	touch $$@

$(1)-tree: $(2)/tree/.patched

# The patched bench on the patched RTL, in the copy.
$(1)-bench: $(2)/tree/.patched
	$$(MAKE) -C $(2)/tree BUILD=$(2)/tree_build bench

# The sky130 reference netlist of the patched RTL on the patched bench, and its instance map,
# which must equal the one that the patches give.
$(1)-sky130: $(2)/tree/.patched
	cp $(2)/tree/doc/instance_map.rst $(2)/instance_map.patched.rst
	$$(MAKE) -C $(2)/tree BUILD=$(2)/sky130_build sky130-bench sky130-map
	cmp $(2)/tree/doc/instance_map.rst $(2)/instance_map.patched.rst

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the release's top, with the copy's files in the release's order.
$(2)/synth.v: $(2)/tree/.patched constraints/shorebird_prach.sdc $$(SYNTH_SCRIPT)
	printf '%s\n' $$(addprefix $(2)/tree/,$$(RTL_IHP)) > $$(@D)/rtl.f
	$$(call synth_run,shorebird_prach,ihp,$$(@D)/rtl.f,constraints/shorebird_prach.sdc,$$@,prach_lane)

$(1)-synth: $(2)/synth.v

# CHANGED CONES
$(2)/cones.txt: $(5) $(2)/synth.v flow/lib/eco_cones.py
	python3 flow/lib/eco_cones.py $(5) $(2)/synth.v $$(ECO_CELL_LIBERTY) $$(ECO_MACRO_LEFS) \
	  --out $$@ --report $(2)/cones_report.txt --prefix $(1)

$(1)-patch: $(2)/cones.txt

# LAYOUT
$$(eval $$(call stamp_rule,$(2)/stamps/final.md5,$(4) $(2)/cones.txt $$(ECO_LANE_VIEWS)/prach_lane.lef \
  $$(foreach corner,slow typ fast,$$(ECO_LANE_VIEWS)/prach_lane_$$(corner).lib) constraints/shorebird_prach.sdc \
  $$(ECO_SCRIPTS) $(7)))
$(2)/final.odb: $(2)/stamps/final.md5
	$$(flow_env) FLOW_LANE_VIEWS=$$(ECO_LANE_VIEWS) FLOW_BLOCK=shorebird_prach FLOW_RESULTS=$(2) \
	  ECO_START=$(4) ECO_PATCH=$(2)/cones.txt $(6) $$(call pnr_run,flow/lib/run_eco.tcl,$(2)/final.log)

$(2)/final.gds: $(2)/final.odb $$(LANE_DIR)/final.gds flow/lib/write_gds.py
	$$(flow_env) FLOW_LANE_VIEWS=$$(ECO_LANE_VIEWS) FLOW_BLOCK=shorebird_prach FLOW_RESULTS=$(2) \
	  FLOW_LANE_GDS=$$(LANE_DIR)/final.gds $$(GDS_MERGE) flow/lib/write_gds.py > $(2)/gds.log 2>&1 \
	  || (tail -20 $(2)/gds.log; exit 1)

$(2)/final.png: $(2)/final.odb flow/lib/save_image.tcl
	$$(flow_env) FLOW_LANE_VIEWS=$$(ECO_LANE_VIEWS) FLOW_BLOCK=shorebird_prach FLOW_RESULTS=$(2) FLOW_STAGE=final \
	  $$(PICTURE) flow/lib/save_image.tcl > $(2)/final_image.log 2>&1
	$$(call shrink_png,$$@)

# SIGN-OFF'S DESIGN DESCRIPTION
# The copy's own, with its paths and the bench's case folder taken from the project's root.
$(2)/shorebird_prach.json: $(2)/tree/.patched flow/lib/eco_design.py
	python3 flow/lib/eco_design.py $(2)/tree/designs/shorebird_prach.json $$(patsubst $$(CURDIR)/%,%,$(2))/tree $$@

$(1)-design: $(2)/shorebird_prach.json
endef

# Release 1.1: the short-occasion completion, on release 1.0's top.
$(eval $(call functional_eco,eco,$(ECO_DIR),$(ECO_PATCHES),$(TOP_DIR)/final.odb,$(TOP_DIR)/synth.v,,))

# Release 1.2: drain frames that never wait on the source, on release 1.1's top, with every
# register that the ECOs add put on the nearest scan chain.
$(eval $(call functional_eco,eco2,$(ECO2_DIR),$(ECO2_PATCHES),$(ECO_DIR)/final.odb,$(ECO_DIR)/synth.v,\
  ECO_PREFIX=eco2 ECO_SCAN_REPORT=$(ECO2_DIR)/scan_report.txt ECO_SETUP_MARGIN=0.10 ECO_LEAF_BUFFER=sg13g2_buf_4 ECO_REPAIR_ROUNDS=2,\
  flow/lib/eco_scan.tcl))
