# RELEASES FROM 2.0 ON
# Each is laid out anew from a patched copy of the tree: the patches of the releases before it,
# then its own RTL patch and layout settings (eco/README.rst). The copy builds itself with its own
# Makefile into a build folder beside it, so that the layouts of the releases before it stay as
# they are and rebuild with their recorded checksums.
RELEASE_MAKEFILES := flow/release.mk flow/v2.mk flow/v3.mk flow/v31.mk
RELEASE_TREE_INPUTS := $(ECO_TREE_INPUTS) Makefile $(filter-out $(RELEASE_MAKEFILES),$(wildcard flow/*.mk)) \
  $(wildcard flow/lib/* flow/*/*.tcl) $(wildcard constraints/*.sdc constraints/*/*.sdc tools/*.* tools/*/*) \
  $(wildcard tests/*/*.* tests/*.*)

# patched_release NAME, VAR, PATCHES
# Variables VAR_DIR, VAR_TREE and VAR_BUILD, the function NAME_make, and the targets NAME-tree,
# NAME-lane, NAME-top, NAME, NAME-bench, NAME-sky130, NAME-design, and floorplan-check-NAME,
# equivalence-NAME, early-NAME, layout-check-NAME, signoff-quick-NAME and layout-checks-NAME,
# which read signoff/prach_lane_NAME.toml and signoff/shorebird_prach_NAME.toml, the extra checks
# hold8-NAME, status-age-NAME, status-stable-NAME and status-reset-NAME (tests/extra), and the
# testbench's update cases, update-bench-NAME and update-cases-NAME (tests/update).
define patched_release
$(2)_DIR := $$(abspath $$(BUILD)/$(1))
$(2)_TREE := $$($(2)_DIR)/tree
$(2)_BUILD := $$($(2)_DIR)/build
$(2)_PATCHES := $(3)

.PHONY: $(1) $(1)-tree $(1)-lane $(1)-top $(1)-bench $(1)-sky130 $(1)-design floorplan-check-$(1) equivalence-$(1) \
  early-$(1) layout-check-$(1) signoff-quick-$(1) layout-checks-$(1)

$$(eval $$(call stamp_rule,$$($(2)_DIR)/stamps/tree.md5,$(3) $$(RELEASE_TREE_INPUTS)))
# The copy is built beside the old one and swapped in, so that a layout step that starts from
# the old copy meanwhile still finds its scripts.
$$($(2)_TREE)/.patched: $$($(2)_DIR)/stamps/tree.md5
	rm -rf $$($(2)_TREE).new $$($(2)_TREE).old
	mkdir -p $$($(2)_TREE).new
	rsync -a --exclude /build --exclude /.git --exclude /.ci ./ $$($(2)_TREE).new/
	for patch in $(3); do patch -d $$($(2)_TREE).new -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	touch $$($(2)_TREE).new/.patched
	if [ -d $$($(2)_TREE) ]; then mv $$($(2)_TREE) $$($(2)_TREE).old; fi
	mv $$($(2)_TREE).new $$($(2)_TREE)
	rm -rf $$($(2)_TREE).old

$(1)-tree: $$($(2)_TREE)/.patched

# $(1)_make TARGETS: make in the copy, into the release's build folder
$(1)_make = $$(MAKE) -C $$($(2)_TREE) BUILD=$$($(2)_BUILD) THREADS=$$(THREADS) $$(1)

# LAYOUTS
# The lane with both sets of views (the top's layout reads the flow's, sign-off and the
# hand-off those extracted with the LEF's via resistance), then the top around four lanes.
$(1)-lane: $$($(2)_TREE)/.patched
	$$(call $(1)_make,final-lane views-lane-lef)

$(1)-top: $(1)-lane
	$$(call $(1)_make,final-top)

$(1): $(1)-top
	$$(call $(1)_make,layout)

# TESTS OF THE PATCHED RTL
$(1)-bench: $$($(2)_TREE)/.patched
	$$(call $(1)_make,bench)

$(1)-sky130: $$($(2)_TREE)/.patched
	cp $$($(2)_TREE)/doc/instance_map.rst $$($(2)_DIR)/instance_map.patched.rst
	$$(MAKE) -C $$($(2)_TREE) BUILD=$$($(2)_DIR)/sky130_build sky130-bench sky130-map
	cmp $$($(2)_TREE)/doc/instance_map.rst $$($(2)_DIR)/instance_map.patched.rst

# SIGN-OFF'S DESIGN DESCRIPTIONS
# The copy's own, with its paths and the bench's case folder taken from the project's root.
$$($(2)_DIR)/%.json: $$($(2)_TREE)/.patched flow/lib/eco_design.py
	python3 flow/lib/eco_design.py $$($(2)_TREE)/designs/$$*.json $$(patsubst $$(CURDIR)/%,%,$$($(2)_TREE)) $$@

$(1)-design: $$($(2)_DIR)/prach_lane.json $$($(2)_DIR)/shorebird_prach.json

# CHECKS
# The floorplan check and the equivalence proofs run in the copy, where the flow's settings and
# the RTL are the release's. The sign-off subsets take the release's configurations.
floorplan-check-$(1): $$($(2)_TREE)/.patched
	$$(call $(1)_make,floorplan-check)

equivalence-$(1): $$($(2)_TREE)/.patched
	$$(call $(1)_make,equivalence)

early-$(1): $(1)-design
	status=0; \
	for level in prach_lane shorebird_prach; do \
	  timeout $$(SIGNOFF_LIMIT) signoff run signoff/$$$${level}_$(1).toml --early $$($(2)_BUILD)/$$$$level/place.def \
	    -j $$(SIGNOFF_CORES) --out $$(BUILD)/early/$$$${level}_$(1) || status=1; \
	done; \
	exit $$$$status

layout-check-$(1): $(1)-design
	status=0; \
	for level in prach_lane_$(1) shorebird_prach_$(1); do \
	  timeout $$(SIGNOFF_LIMIT) signoff run signoff/$$$$level.toml --only $$(LAYOUT_CHECKS) -j $$(SIGNOFF_CORES) \
	    --out $$(BUILD)/layout_check/$$$$level || status=1; \
	done; \
	exit $$$$status

signoff-quick-$(1): $(1)-design
	status=0; \
	for level in prach_lane_$(1) shorebird_prach_$(1); do \
	  timeout $$(SIGNOFF_LIMIT) signoff run signoff/$$$$level.toml --only lock,design,bench,coverage,mutants \
	    -j $$(SIGNOFF_CORES) --out $$(BUILD)/quick/$$$$level || status=1; \
	done; \
	exit $$$$status

# EXTRA CHECKS
# The testbench on a cut 8-root case with a bound checker (tests/extra/hold8), the status copy's
# age against the interface document (tests/extra/status_age), its stability across resets
# (tests/extra/status_stable) and with the reset late at its load gate (tests/extra/status_reset),
# and the testbench on configuration updates around occasion boundaries (tests/update). Each reads
# the copy's Makefile for its file lists and its own files from this checkout.
.PHONY: hold8-$(1) status-age-$(1) status-stable-$(1) status-reset-$(1) update-bench-$(1) update-cases-$(1)

hold8-$(1): $$($(2)_TREE)/.patched
	$$(MAKE) -C $$($(2)_TREE) -f Makefile -f $$(abspath tests/extra/hold8/hold8.mk) hold8 BUILD=$$($(2)_BUILD) \
	  HOLD8_OUT=$$($(2)_DIR)/hold8

status-age-$(1): $$($(2)_TREE)/.patched
	$$(call $(1)_make,-f Makefile -f $$(CURDIR)/tests/extra/status_age/status_age.mk status-age)

status-stable-$(1): $$($(2)_TREE)/.patched
	$$(call $(1)_make,-f Makefile -f $$(CURDIR)/tests/extra/status_stable/status_stable.mk status-stable)

status-reset-$(1): $$($(2)_TREE)/.patched
	$$(call $(1)_make,-f Makefile -f $$(CURDIR)/tests/extra/status_reset/status_reset.mk status-reset)

update-bench-$(1): $$($(2)_TREE)/.patched
	$$(call $(1)_make,-f Makefile -f $$(CURDIR)/tests/update/update.mk update-bench UPDATE_OUT=$$($(2)_DIR)/update)

update-cases-$(1): $$($(2)_TREE)/.patched
	$$(call $(1)_make,-f Makefile -f $$(CURDIR)/tests/update/update.mk update-cases UPDATE_OUT=$$($(2)_DIR)/update_cases)

# The own layout checks on the release's layouts, with the lane's parasitics extracted with the
# technology LEF's via resistance, and the four-state run. Both run in the copy, whose flow
# settings and kit views are the release's.
layout-checks-$(1): $$($(2)_TREE)/.patched
	status=0; \
	XCHECK_SIM="$$(XCHECK_SIM)" bash $$($(2)_TREE)/tests/xcheck/run_xcheck.sh $$(abspath $$(BUILD))/checks_$(1)/xcheck \
	  || status=1; \
	$$(MAKE) -C $$($(2)_TREE) -k layout-checks BUILD=$$($(2)_BUILD) CHECKS_OUT=$$(abspath $$(BUILD))/checks_$(1) \
	  LANE_DIR=$$($(2)_BUILD)/prach_lane TOP_DIR=$$($(2)_BUILD)/shorebird_prach \
	  CHECKS_LANE_SPEF_slow=$$($(2)_BUILD)/prach_lane/views_lef/prach_lane_slow.spef \
	  CHECKS_LANE_SPEF_fast=$$($(2)_BUILD)/prach_lane/views_lef/prach_lane_fast.spef \
	  CHECKS_TOP_SPEF_slow=$$($(2)_BUILD)/shorebird_prach/final_slow.spef \
	  CHECKS_TOP_SPEF_fast=$$($(2)_BUILD)/shorebird_prach/final_fast.spef \
	  || status=1; \
	exit $$$$status
endef
