# RELEASE 2.0
# Both levels laid out anew from a patched copy of the tree: release 1.2's patches, then release
# 2.0's RTL patch and its layout settings (eco/README.rst). The copy builds itself with its own
# Makefile into a build folder beside it, so that the layouts of releases 1.0 to 1.2 stay as
# they are and rebuild with their recorded checksums.
V2_DIR := $(abspath $(BUILD)/v2)
V2_TREE := $(V2_DIR)/tree
V2_BUILD := $(V2_DIR)/build
V2_PATCHES := $(ECO2_PATCHES) eco/rtl_2_0.patch eco/layout_2_0.patch eco/instance_map_2_0.patch
V2_TREE_INPUTS := $(ECO_TREE_INPUTS) Makefile $(filter-out flow/v2.mk,$(wildcard flow/*.mk)) $(wildcard flow/lib/* flow/*/*.tcl) \
  $(wildcard constraints/*.sdc constraints/*/*.sdc tools/*.* tools/*/*) $(wildcard tests/*/*.* tests/*.*)

.PHONY: v2 v2-tree v2-lane v2-top v2-bench v2-unit v2-sky130 v2-design

$(eval $(call stamp_rule,$(V2_DIR)/stamps/tree.md5,$(V2_PATCHES) $(V2_TREE_INPUTS)))
# The copy is built beside the old one and swapped in, so that a layout step that starts from
# the old copy meanwhile still finds its scripts.
$(V2_TREE)/.patched: $(V2_DIR)/stamps/tree.md5
	rm -rf $(V2_TREE).new $(V2_TREE).old
	mkdir -p $(V2_TREE).new
	rsync -a --exclude /build --exclude /.git --exclude /.ci ./ $(V2_TREE).new/
	for patch in $(V2_PATCHES); do patch -d $(V2_TREE).new -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $(V2_TREE).new/.patched
	if [ -d $(V2_TREE) ]; then mv $(V2_TREE) $(V2_TREE).old; fi
	mv $(V2_TREE).new $(V2_TREE)
	rm -rf $(V2_TREE).old

v2-tree: $(V2_TREE)/.patched

# v2_make TARGETS: make in the copy, into release 2.0's build folder
v2_make = $(MAKE) -C $(V2_TREE) BUILD=$(V2_BUILD) THREADS=$(THREADS) $(1)

# LAYOUTS
# The lane with both sets of views (the top's layout reads the flow's, sign-off and the
# hand-off those extracted with the LEF's via resistance), then the top around four lanes.
v2-lane: $(V2_TREE)/.patched
	$(call v2_make,final-lane views-lane-lef)

v2-top: v2-lane
	$(call v2_make,final-top)

v2: v2-top
	$(call v2_make,layout)

# TESTS OF THE PATCHED RTL
v2-bench: $(V2_TREE)/.patched
	$(call v2_make,bench)

# The lane's unit benches, and those of the top's units. The picker's and the spectrum path's
# benches of release 1.0 predate the ports that releases 1.1 and 1.2 added, so their v2 benches
# run here and the old ones on release 1.0's RTL alone.
V2_UNIT := unit-ifft unit-zc unit-pdp-accum unit-lane unit-delay-line unit-twiddle unit-conj-mult \
  unit-picker-v2 unit-cfg-link unit-spec-path-v2

v2-unit: $(V2_TREE)/.patched
	$(call v2_make,$(V2_UNIT))
	$(MAKE) v2-lane-compare

v2-sky130: $(V2_TREE)/.patched
	cp $(V2_TREE)/doc/instance_map.rst $(V2_DIR)/instance_map.patched.rst
	$(MAKE) -C $(V2_TREE) BUILD=$(V2_DIR)/sky130_build sky130-bench sky130-map
	cmp $(V2_TREE)/doc/instance_map.rst $(V2_DIR)/instance_map.patched.rst

# BROADCAST HOLD IN 8-ROOT MODE
# Release 1.2's bench on a cut 8-root case with a bound checker (tests/extra/hold8): the copy's
# Makefile gives the bench's file list, and the check's own files come from this checkout.
.PHONY: hold8-v2

hold8-v2: $(V2_TREE)/.patched
	$(MAKE) -C $(V2_TREE) -f Makefile -f $(abspath tests/extra/hold8/hold8.mk) hold8 BUILD=$(V2_BUILD) \
	  HOLD8_OUT=$(V2_DIR)/hold8

# AGE OF THE STATUS COPY
# The configuration link alone against the age that the interface document gives (section
# Status bytes), swept over the clocks' phase (tests/extra/status_age).
.PHONY: status-age-v2

status-age-v2: $(V2_TREE)/.patched
	$(call v2_make,-f Makefile -f $(CURDIR)/tests/extra/status_age/status_age.mk status-age)

# SIGN-OFF'S DESIGN DESCRIPTIONS
# The copy's own, with its paths and the bench's case folder taken from the project's root.
$(V2_DIR)/%.json: $(V2_TREE)/.patched flow/lib/eco_design.py
	python3 flow/lib/eco_design.py $(V2_TREE)/designs/$*.json $(patsubst $(CURDIR)/%,%,$(V2_TREE)) $@

v2-design: $(V2_DIR)/prach_lane.json $(V2_DIR)/shorebird_prach.json

# CHECKS OF RELEASE 2.0
# The floorplan check and the equivalence proofs run in the copy, where the flow's settings and
# the RTL are release 2.0's. The sign-off subsets take release 2.0's configurations.
V2_LEVELS := prach_lane_v2 shorebird_prach_v2

.PHONY: floorplan-check-v2 equivalence-v2 early-v2 layout-check-v2 signoff-quick-v2 layout-checks-v2

floorplan-check-v2: $(V2_TREE)/.patched
	$(call v2_make,floorplan-check)

equivalence-v2: $(V2_TREE)/.patched
	$(call v2_make,equivalence)

early-v2: v2-design
	status=0; \
	for level in prach_lane shorebird_prach; do \
	  timeout $(SIGNOFF_LIMIT) signoff run signoff/$${level}_v2.toml --early $(V2_BUILD)/$$level/place.def -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/early/$${level}_v2 || status=1; \
	done; \
	exit $$status

layout-check-v2: v2-design
	status=0; \
	for level in $(V2_LEVELS); do \
	  timeout $(SIGNOFF_LIMIT) signoff run signoff/$$level.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/layout_check/$$level || status=1; \
	done; \
	exit $$status

signoff-quick-v2: v2-design
	status=0; \
	for level in $(V2_LEVELS); do \
	  timeout $(SIGNOFF_LIMIT) signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/quick/$$level || status=1; \
	done; \
	exit $$status

# The own layout checks on release 2.0's layouts, with the lane's parasitics extracted with the
# technology LEF's via resistance, and the four-state run in the copy.
layout-checks-v2: $(V2_TREE)/.patched
	status=0; \
	XCHECK_SIM="$(XCHECK_SIM)" bash $(V2_TREE)/tests/xcheck/run_xcheck.sh $(abspath $(BUILD))/checks_v2/xcheck || status=1; \
	$(MAKE) -k layout-checks CHECKS_OUT=$(BUILD)/checks_v2 LANE_DIR=$(V2_BUILD)/prach_lane TOP_DIR=$(V2_BUILD)/shorebird_prach \
	  CHECKS_LANE_SPEF_slow=$(V2_BUILD)/prach_lane/views_lef/prach_lane_slow.spef \
	  CHECKS_LANE_SPEF_fast=$(V2_BUILD)/prach_lane/views_lef/prach_lane_fast.spef \
	  CHECKS_TOP_SPEF_slow=$(V2_BUILD)/shorebird_prach/final_slow.spef CHECKS_TOP_SPEF_fast=$(V2_BUILD)/shorebird_prach/final_fast.spef \
	  || status=1; \
	exit $$status

# RELEASE 1.2 AGAINST RELEASE 2.0
# Both lanes in one bench on the same random broadcast, with release 1.2's modules renamed so that
# the two elaborate side by side.
LANE_COMPARE_DIR := $(V2_DIR)/lane_compare
LANE_COMPARE_SEEDS ?= 1 2 3

.PHONY: v2-lane-compare

v2-lane-compare: $(V2_TREE)/.patched $(ECO2_DIR)/tree/.patched tests/unit/lane_compare.sh tests/unit/lane_compare_tb.sv
	rm -rf $(LANE_COMPARE_DIR)
	mkdir -p $(LANE_COMPARE_DIR)
	sh tests/unit/lane_compare.sh $(ECO2_DIR)/tree $(LANE_COMPARE_DIR)/release_1_2 r12_
	sh tests/unit/lane_compare.sh $(V2_TREE) $(LANE_COMPARE_DIR)/release_2_0
	cat $(LANE_COMPARE_DIR)/release_2_0/files.f $(LANE_COMPARE_DIR)/release_1_2/files.f > $(LANE_COMPARE_DIR)/files.f
	printf '%s\n' $(SRAM_1P_MODELS) $(SRAM_2P_MODELS) $(abspath tests/unit/lane_compare_tb.sv) >> $(LANE_COMPARE_DIR)/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,lane_compare_tb,$(LANE_COMPARE_DIR)/obj,$(LANE_COMPARE_DIR)/files.f)
	for seed in $(LANE_COMPARE_SEEDS); do \
	  log=$(LANE_COMPARE_DIR)/seed$$seed.log; \
	  timeout $(RUN_LIMIT) $(LANE_COMPARE_DIR)/obj/lane_compare_tb +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 \
	    > $$log 2>&1 || { tail -15 $$log; exit 1; }; \
	  $(call pass_line,$$log,^PASS lane_compare) || exit 1; \
	  grep '^PASS' $$log; \
	done

# HAND-OFF
# Both levels' views from release 2.0's layouts, written in the copy by its own scripts and
# settings into build/handoff, and the top's Liberty against flat timing.
.PHONY: handoff

handoff: v2
	$(call v2_make,handoff-views handoff-liberty-check HANDOFF_DIR=$(abspath $(BUILD))/handoff \
	  HANDOFF_TOP_SOURCE=$(V2_BUILD)/shorebird_prach HANDOFF_TOP_BUILD=final-top)
