# RELEASE 2.0
# Both levels laid out anew from release 1.2's patches, then release 2.0's RTL patch and its
# layout settings (flow/release.mk).
V2_PATCHES := $(ECO2_PATCHES) eco/rtl_2_0.patch eco/layout_2_0.patch eco/instance_map_2_0.patch
$(eval $(call patched_release,v2,V2,$(V2_PATCHES)))

# The lane's unit benches, and those of the top's units. The picker's and the spectrum path's
# benches of release 1.0 predate the ports that releases 1.1 and 1.2 added, so their v2 benches
# run here and the old ones on release 1.0's RTL alone.
.PHONY: v2-unit
V2_UNIT := unit-ifft unit-zc unit-pdp-accum unit-lane unit-delay-line unit-twiddle unit-conj-mult \
  unit-picker-v2 unit-cfg-link unit-spec-path-v2

v2-unit: $(V2_TREE)/.patched
	$(call v2_make,$(V2_UNIT))
	$(MAKE) v2-lane-compare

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
	$(call lane_compare_run,$(LANE_COMPARE_DIR),$(LANE_COMPARE_SEEDS))
