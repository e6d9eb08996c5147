# LAYOUT FLOW
# Each stage reads the database of the stage before it and writes its own database, DEF and
# netlist into the level's build folder. A stage runs again when the content of one of its
# inputs changes: its stamp lists their md5 sums and is rewritten only when a sum differs.

# Scripts that each stage reads, besides the level's own setup.tcl and stage file.
STAGE_COMMON := flow/lib/kit.tcl flow/lib/read_design.tcl flow/lib/stage.tcl flow/lib/report_timing.tcl \
  flow/lib/scale_spef.py
floorplan_SCRIPTS := $(STAGE_COMMON) flow/lib/run_floorplan.tcl flow/lib/floorplan.tcl flow/lib/tracks.tcl \
  flow/lib/scan_swap.tcl flow/lib/power_grid.tcl
place_SCRIPTS := $(STAGE_COMMON) flow/lib/run_place.tcl flow/lib/place.tcl flow/lib/scan_stitch.tcl flow/lib/floorplan.tcl
cts_SCRIPTS := $(STAGE_COMMON) flow/lib/run_cts.tcl flow/lib/report_scan_enable.tcl flow/lib/floorplan.tcl \
  flow/lib/shift_hold.tcl $(PNR_HOOKS)
route_SCRIPTS := $(STAGE_COMMON) flow/lib/run_route.tcl flow/lib/floorplan.tcl flow/lib/block_antennas.tcl \
  flow/lib/shift_hold.tcl
final_SCRIPTS := $(STAGE_COMMON) flow/lib/run_final.tcl flow/lib/routed_repair.tcl flow/lib/shift_hold.tcl $(PNR_HOOKS) \
  flow/lib/floorplan.tcl flow/lib/metal1_near_macros.py
views_SCRIPTS := $(STAGE_COMMON) flow/lib/run_views.tcl
floorplan_OWN := floorplan.tcl
cts_OWN := clock.tcl
final_OWN := eco.tcl
LANE_VIEWS := $(LANE_DIR)/views/prach_lane.lef $(foreach corner,slow typ fast,$(LANE_DIR)/views/prach_lane_$(corner).lib)

flow_env = FLOW_ROOT=$(CURDIR) FLOW_LANE_VIEWS=$(LANE_DIR)/views FLOW_TOOL_HOOKS=$(CURDIR)/$(PNR_HOOKS)

# stage_scripts LEVEL, STAGE
stage_scripts = $($(2)_SCRIPTS) flow/$(1)/setup.tcl $(addprefix flow/$(1)/,$($(2)_OWN))

# stamp_rule STAMP, INPUTS
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

# stage_rule DIR, LEVEL, STAGE, SCRIPT
define stage_rule
$(1)/$(3).odb: $(1)/stamps/$(3).md5
	$$(flow_env) FLOW_BLOCK=$(2) FLOW_RESULTS=$(1) $$(call pnr_run,flow/lib/$(4),$(1)/$(3).log)
endef

.PHONY: layout synth-lane place-lane cts-lane route-lane final-lane views-lane \
  synth-top place-top cts-top route-top final-top synth-sky130 clean-flow FORCE
FORCE:

layout: final-lane final-top $(LANE_DIR)/place.png $(TOP_DIR)/place.png

# LANE
synth-lane: $(LANE_DIR)/synth.v
place-lane: $(LANE_DIR)/place.odb $(LANE_DIR)/place.png
cts-lane: $(LANE_DIR)/cts.odb
route-lane: $(LANE_DIR)/route.odb
final-lane: $(LANE_DIR)/final.gds $(LANE_DIR)/final.png $(LANE_VIEWS)
views-lane: $(LANE_VIEWS)

$(eval $(call stamp_rule,$(LANE_DIR)/stamps/synth.md5,$(RTL_IHP) constraints/prach_lane.sdc $(SYNTH_SCRIPT)))
$(LANE_DIR)/synth.v: $(LANE_DIR)/stamps/synth.md5
	printf '%s\n' $(abspath $(RTL_IHP)) > $(@D)/rtl.f
	$(call synth_run,prach_lane,ihp,$(@D)/rtl.f,constraints/prach_lane.sdc,$@)

$(eval $(call stamp_rule,$(LANE_DIR)/stamps/floorplan.md5,$(LANE_DIR)/synth.v constraints/prach_lane.sdc $(call stage_scripts,prach_lane,floorplan)))
$(eval $(call stamp_rule,$(LANE_DIR)/stamps/place.md5,$(LANE_DIR)/floorplan.odb $(call stage_scripts,prach_lane,place)))
$(eval $(call stamp_rule,$(LANE_DIR)/stamps/cts.md5,$(LANE_DIR)/place.odb constraints/prach_lane.sdc $(call stage_scripts,prach_lane,cts)))
$(eval $(call stamp_rule,$(LANE_DIR)/stamps/route.md5,$(LANE_DIR)/cts.odb constraints/prach_lane.sdc $(call stage_scripts,prach_lane,route)))
$(eval $(call stamp_rule,$(LANE_DIR)/stamps/final.md5,$(LANE_DIR)/route.odb $(call stage_scripts,prach_lane,final)))
$(eval $(call stage_rule,$(LANE_DIR),prach_lane,floorplan,run_floorplan.tcl))
$(eval $(call stage_rule,$(LANE_DIR),prach_lane,place,run_place.tcl))
$(eval $(call stage_rule,$(LANE_DIR),prach_lane,cts,run_cts.tcl))
$(eval $(call stage_rule,$(LANE_DIR),prach_lane,route,run_route.tcl))
$(eval $(call stage_rule,$(LANE_DIR),prach_lane,final,run_final.tcl))

# Each corner's timing view is written in a session of its own.
$(eval $(call stamp_rule,$(LANE_DIR)/stamps/views.md5,$(LANE_DIR)/final.odb constraints/prach_lane.sdc $(call stage_scripts,prach_lane,views)))
$(LANE_VIEWS) &: $(LANE_DIR)/stamps/views.md5
	for corner in slow typ fast; do \
	  $(flow_env) FLOW_BLOCK=prach_lane FLOW_RESULTS=$(LANE_DIR) FLOW_CORNER=$$corner FLOW_VIEW_STAGE=final \
	    $(call pnr_run,flow/lib/run_views.tcl,$(LANE_DIR)/views_$$corner.log) || exit 1; \
	done

# LANE VIEWS WITH THE LEF'S VIA RESISTANCE
# The lane's views and SPEF from the same final database, extracted with the technology LEF's
# cut resistance, which sign-off uses, into a folder of their own. The release's views above
# stay as they are, because the top's stamps list them.
views_lef_SCRIPTS := $(STAGE_COMMON) flow/lib/run_views_lef.tcl flow/lib/cut_resistance.tcl
via_timing_SCRIPTS := $(STAGE_COMMON) flow/lib/run_via_timing.tcl flow/lib/cut_resistance.tcl
LANE_VIEWS_LEF_DIR := $(LANE_DIR)/views_lef
LANE_VIEWS_LEF := $(LANE_VIEWS_LEF_DIR)/prach_lane.lef \
  $(foreach corner,slow typ fast,$(LANE_VIEWS_LEF_DIR)/prach_lane_$(corner).lib) \
  $(foreach corner,slow fast,$(LANE_VIEWS_LEF_DIR)/prach_lane_$(corner).spef)

.PHONY: views-lane-lef timing-lane-lef
views-lane-lef: $(LANE_VIEWS_LEF)
timing-lane-lef: $(LANE_VIEWS_LEF_DIR)/timing.rpt

$(eval $(call stamp_rule,$(LANE_DIR)/stamps/views_lef.md5,$(LANE_DIR)/final.odb constraints/prach_lane.sdc $(call stage_scripts,prach_lane,views_lef)))
$(LANE_VIEWS_LEF) &: $(LANE_DIR)/stamps/views_lef.md5
	mkdir -p $(LANE_VIEWS_LEF_DIR)
	for corner in slow typ fast; do \
	  $(flow_env) FLOW_BLOCK=prach_lane FLOW_RESULTS=$(LANE_DIR) FLOW_CORNER=$$corner \
	    $(call pnr_run,flow/lib/run_views_lef.tcl,$(LANE_VIEWS_LEF_DIR)/views_$$corner.log) || exit 1; \
	done

$(eval $(call stamp_rule,$(LANE_DIR)/stamps/via_timing.md5,$(LANE_DIR)/final.odb constraints/prach_lane.sdc $(call stage_scripts,prach_lane,via_timing)))
$(LANE_VIEWS_LEF_DIR)/timing.rpt: $(LANE_DIR)/stamps/via_timing.md5
	mkdir -p $(LANE_VIEWS_LEF_DIR)
	$(flow_env) FLOW_BLOCK=prach_lane FLOW_RESULTS=$(LANE_DIR) \
	  $(call pnr_run,flow/lib/run_via_timing.tcl,$(LANE_VIEWS_LEF_DIR)/timing.log)

# TOP
# The lanes are black boxes in the top's synthesis and abstracts in its layout.
synth-top: $(TOP_DIR)/synth.v
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png

$(eval $(call stamp_rule,$(TOP_DIR)/stamps/synth.md5,$(RTL_IHP) constraints/shorebird_prach.sdc $(SYNTH_SCRIPT)))
$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth.md5
	printf '%s\n' $(abspath $(RTL_IHP)) > $(@D)/rtl.f
	$(call synth_run,shorebird_prach,ihp,$(@D)/rtl.f,constraints/shorebird_prach.sdc,$@,prach_lane)

$(eval $(call stamp_rule,$(TOP_DIR)/stamps/floorplan.md5,$(TOP_DIR)/synth.v $(LANE_VIEWS) constraints/shorebird_prach.sdc $(call stage_scripts,shorebird_prach,floorplan)))
$(eval $(call stamp_rule,$(TOP_DIR)/stamps/place.md5,$(TOP_DIR)/floorplan.odb $(LANE_VIEWS) $(call stage_scripts,shorebird_prach,place)))
$(eval $(call stamp_rule,$(TOP_DIR)/stamps/cts.md5,$(TOP_DIR)/place.odb $(LANE_VIEWS) constraints/shorebird_prach.sdc $(call stage_scripts,shorebird_prach,cts)))
$(eval $(call stamp_rule,$(TOP_DIR)/stamps/route.md5,$(TOP_DIR)/cts.odb $(LANE_VIEWS) constraints/shorebird_prach.sdc $(call stage_scripts,shorebird_prach,route)))
$(eval $(call stamp_rule,$(TOP_DIR)/stamps/final.md5,$(TOP_DIR)/route.odb $(LANE_VIEWS) $(call stage_scripts,shorebird_prach,final)))
$(eval $(call stage_rule,$(TOP_DIR),shorebird_prach,floorplan,run_floorplan.tcl))
$(eval $(call stage_rule,$(TOP_DIR),shorebird_prach,place,run_place.tcl))
$(eval $(call stage_rule,$(TOP_DIR),shorebird_prach,cts,run_cts.tcl))
$(eval $(call stage_rule,$(TOP_DIR),shorebird_prach,route,run_route.tcl))
$(eval $(call stage_rule,$(TOP_DIR),shorebird_prach,final,run_final.tcl))

# GDS AND PICTURES
# The layout's DEF is merged with the kit's cell and SRAM layouts (and the lanes' at the top).
%/final.gds: %/final.odb flow/lib/write_gds.py
	$(flow_env) FLOW_BLOCK=$(notdir $*) FLOW_RESULTS=$* FLOW_LANE_GDS=$(LANE_DIR)/final.gds \
	  $(GDS_MERGE) flow/lib/write_gds.py > $*/gds.log 2>&1 || (tail -20 $*/gds.log; exit 1)

$(TOP_DIR)/final.gds: $(LANE_DIR)/final.gds

%/place.png: %/place.odb flow/lib/save_image.tcl
	$(flow_env) FLOW_BLOCK=$(notdir $*) FLOW_RESULTS=$* FLOW_STAGE=place $(PICTURE) flow/lib/save_image.tcl > $*/place_image.log 2>&1
	$(call shrink_png,$@)

%/final.png: %/final.odb flow/lib/save_image.tcl
	$(flow_env) FLOW_BLOCK=$(notdir $*) FLOW_RESULTS=$* FLOW_STAGE=final $(PICTURE) flow/lib/save_image.tcl > $*/final_image.log 2>&1
	$(call shrink_png,$@)

# SKY130 REFERENCE NETLISTS
synth-sky130: $(SKY130_DIR)/prach_lane/synth.v $(SKY130_DIR)/shorebird_prach/synth.v

$(SKY130_DIR)/prach_lane/synth.v: $(RTL_SKY130) constraints/sky130/prach_lane.sdc $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(RTL_SKY130)) > $(@D)/rtl.f
	$(call synth_run,prach_lane,sky130,$(@D)/rtl.f,constraints/sky130/prach_lane.sdc,$@)

$(SKY130_DIR)/shorebird_prach/synth.v: $(RTL_SKY130) constraints/sky130/shorebird_prach.sdc $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(RTL_SKY130)) > $(@D)/rtl.f
	$(call synth_run,shorebird_prach,sky130,$(@D)/rtl.f,constraints/sky130/shorebird_prach.sdc,$@)

clean-flow:
	rm -rf $(LANE_DIR) $(TOP_DIR) $(SKY130_DIR)

# AREA BREAKDOWN
# Cells, area, flops and clock gates of each level's synthesized netlist by unit, at the slow corner.
.PHONY: area-breakdown
AREA_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
area-breakdown: $(LANE_DIR)/synth.v $(TOP_DIR)/synth.v flow/lib/area_breakdown.py
	mkdir -p $(BUILD)/area
	python3 flow/lib/area_breakdown.py prach_lane $(LANE_DIR)/synth.v $(AREA_LIBERTY) > $(BUILD)/area/prach_lane.rst
	python3 flow/lib/area_breakdown.py shorebird_prach $(TOP_DIR)/synth.v $(AREA_LIBERTY) > $(BUILD)/area/shorebird_prach.rst
	cat $(BUILD)/area/prach_lane.rst $(BUILD)/area/shorebird_prach.rst

# POWER BREAKDOWN
# Power of each level's final layout by group and by unit, from the power check of a sign-off run
# (the workload's activity, typical corner). The top counts each lane at the power of the lane's run.
.PHONY: power-breakdown
POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LANE_RUN ?= $(BUILD)/signoff/prach_lane
POWER_TOP_RUN ?= $(BUILD)/signoff/shorebird_prach_eco2
POWER_LANE_NETLIST ?= $(LANE_DIR)/final.v
POWER_TOP_NETLIST ?= $(ECO2_DIR)/final.v
power-breakdown: flow/lib/power_breakdown.py flow/lib/area_breakdown.py
	mkdir -p $(BUILD)/power
	python3 flow/lib/power_breakdown.py prach_lane $(POWER_LANE_RUN) $(POWER_LANE_NETLIST) $(POWER_LIBERTY) \
	  > $(BUILD)/power/prach_lane.rst.new
	mv $(BUILD)/power/prach_lane.rst.new $(BUILD)/power/prach_lane.rst
	python3 flow/lib/power_breakdown.py --block prach_lane=$(POWER_LANE_RUN) shorebird_prach $(POWER_TOP_RUN) \
	  $(POWER_TOP_NETLIST) $(POWER_LIBERTY) > $(BUILD)/power/shorebird_prach.rst.new
	mv $(BUILD)/power/shorebird_prach.rst.new $(BUILD)/power/shorebird_prach.rst
	cat $(BUILD)/power/prach_lane.rst $(BUILD)/power/shorebird_prach.rst
