# RELEASE 3.1
# Release 3.0 with a repair of the pass control and of the status copy's load. Both levels are
# laid out anew from release 3.0's patches and its own RTL patch, with release 3.0's layout
# settings (flow/release.mk, eco/README.rst).
V31_PATCHES := $(V3_PATCHES) eco/rtl_3_1.patch eco/instance_map_3_1.patch
$(eval $(call patched_release,v31,V31,$(V31_PATCHES)))

# The unit benches of the units that release 3.1 changes. The lane is release 3.0's, whose
# benches run in its own copy (v3-unit).
.PHONY: v31-unit

v31-unit: $(V31_TREE)/.patched
	$(call v31_make,unit-spec-path-v2 unit-cfg-link)

# HAND-OFF
# Both levels' views from release 3.1's layouts, written in the copy by its own scripts and
# settings into build/handoff, and the top's Liberty against flat timing.
.PHONY: handoff

handoff: v31
	$(call v31_make,handoff-views handoff-liberty-check HANDOFF_DIR=$(abspath $(BUILD))/handoff \
	  HANDOFF_TOP_SOURCE=$(V31_BUILD)/shorebird_prach HANDOFF_TOP_BUILD=final-top)
