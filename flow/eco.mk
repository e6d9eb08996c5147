# FUNCTIONAL ECO
# The release's RTL, bench and layouts stay as they are. The patches in eco/ are applied to a
# copy of the tree, whose RTL is synthesized again; the changed cones go into the top's final
# database by a script, and the bench runs in the copy.
ECO_TREE_BUILD := $(ECO_DIR)/tree_build
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/instance_map.patch
ECO_TREE_INPUTS := $(ECO_PATCHES) $(RTL_IHP) $(RTL_SKY130) designs/shorebird_prach.json $(wildcard tb/*.sv) \
  $(wildcard model/*.py) $(wildcard tests/cases/*/*.hex) tests/tests.mk
ECO_SCRIPTS := $(STAGE_COMMON) flow/lib/run_eco.tcl flow/lib/eco_apply.tcl flow/lib/cut_resistance.tcl \
  flow/lib/shift_hold.tcl flow/lib/floorplan.tcl flow/shorebird_prach/setup.tcl $(PNR_HOOKS)
ECO_LANE_VIEWS := $(LANE_VIEWS_LEF_DIR)

.PHONY: eco eco-tree eco-bench eco-sky130 eco-synth eco-patch eco-design

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/final.png $(ECO_DIR)/shorebird_prach.json

# PATCHED TREE
$(eval $(call stamp_rule,$(ECO_DIR)/stamps/tree.md5,$(ECO_TREE_INPUTS)))
$(ECO_TREE)/.patched: $(ECO_DIR)/stamps/tree.md5
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	rsync -a --exclude /build --exclude /.git --exclude /.ci ./ $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-tree: $(ECO_TREE)/.patched

# The patched bench on the patched RTL, in the copy.
eco-bench: $(ECO_TREE)/.patched
	$(MAKE) -C $(ECO_TREE) BUILD=$(ECO_TREE_BUILD) bench

# The sky130 reference netlist of the patched RTL on the patched bench, and its instance map,
# which must equal the one that eco/instance_map.patch gives.
eco-sky130: $(ECO_TREE)/.patched
	cp $(ECO_TREE)/doc/instance_map.rst $(ECO_DIR)/instance_map.patched.rst
	$(MAKE) -C $(ECO_TREE) BUILD=$(ECO_DIR)/sky130_build sky130-bench sky130-map
	cmp $(ECO_TREE)/doc/instance_map.rst $(ECO_DIR)/instance_map.patched.rst

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the release's top, with the copy's files in the release's order.
$(ECO_DIR)/synth.v: $(ECO_TREE)/.patched constraints/shorebird_prach.sdc $(SYNTH_SCRIPT)
	printf '%s\n' $(addprefix $(ECO_TREE)/,$(RTL_IHP)) > $(@D)/rtl.f
	$(call synth_run,shorebird_prach,ihp,$(@D)/rtl.f,constraints/shorebird_prach.sdc,$@,prach_lane)

eco-synth: $(ECO_DIR)/synth.v

# CHANGED CONES
ECO_CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(LANE_DIR)/views/prach_lane.lef

$(ECO_DIR)/cones.txt: $(TOP_DIR)/synth.v $(ECO_DIR)/synth.v flow/lib/eco_cones.py
	python3 flow/lib/eco_cones.py $(TOP_DIR)/synth.v $(ECO_DIR)/synth.v $(ECO_CELL_LIBERTY) $(ECO_MACRO_LEFS) \
	  --out $@ --report $(ECO_DIR)/cones_report.txt

eco-patch: $(ECO_DIR)/cones.txt

# LAYOUT
$(eval $(call stamp_rule,$(ECO_DIR)/stamps/final.md5,$(TOP_DIR)/final.odb $(ECO_DIR)/cones.txt $(ECO_LANE_VIEWS)/prach_lane.lef \
  $(foreach corner,slow typ fast,$(ECO_LANE_VIEWS)/prach_lane_$(corner).lib) constraints/shorebird_prach.sdc $(ECO_SCRIPTS)))
$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/final.md5
	$(flow_env) FLOW_LANE_VIEWS=$(ECO_LANE_VIEWS) FLOW_BLOCK=shorebird_prach FLOW_RESULTS=$(ECO_DIR) \
	  ECO_START=$(TOP_DIR)/final.odb ECO_PATCH=$(ECO_DIR)/cones.txt $(call pnr_run,flow/lib/run_eco.tcl,$(ECO_DIR)/final.log)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(LANE_DIR)/final.gds flow/lib/write_gds.py
	$(flow_env) FLOW_LANE_VIEWS=$(ECO_LANE_VIEWS) FLOW_BLOCK=shorebird_prach FLOW_RESULTS=$(ECO_DIR) \
	  FLOW_LANE_GDS=$(LANE_DIR)/final.gds $(GDS_MERGE) flow/lib/write_gds.py > $(ECO_DIR)/gds.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/gds.log; exit 1)

$(ECO_DIR)/final.png: $(ECO_DIR)/final.odb flow/lib/save_image.tcl
	$(flow_env) FLOW_LANE_VIEWS=$(ECO_LANE_VIEWS) FLOW_BLOCK=shorebird_prach FLOW_RESULTS=$(ECO_DIR) FLOW_STAGE=final \
	  $(PICTURE) flow/lib/save_image.tcl > $(ECO_DIR)/final_image.log 2>&1
	$(call shrink_png,$@)

# SIGN-OFF'S DESIGN DESCRIPTION
# The copy's own, with its paths and the bench's case folder taken from the project's root.
$(ECO_DIR)/shorebird_prach.json: $(ECO_TREE)/.patched flow/lib/eco_design.py
	python3 flow/lib/eco_design.py $(ECO_TREE)/designs/shorebird_prach.json build/eco/tree $@

eco-design: $(ECO_DIR)/shorebird_prach.json
