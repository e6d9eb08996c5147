# RELEASE 3.0
# A derivative with a smaller lane memory map and a designed clock structure, laid out anew from
# release 2.0's patches and its own (flow/release.mk, eco/README.rst).
V3_PATCHES := $(V2_PATCHES) eco/rtl_3_0.patch eco/layout_3_0.patch eco/instance_map_3_0.patch
$(eval $(call patched_release,v3,V3,$(V3_PATCHES)))

# The unit benches of release 2.0 on release 3.0's RTL, the new delay lines beside release 2.0's
# (tests/unit/run_delay_line_v3.sh), and release 3.0's lane beside release 2.0's.
.PHONY: v3-unit v3-delay-lines

v3-unit: $(V3_TREE)/.patched
	$(call v3_make,$(V2_UNIT))
	$(MAKE) v3-delay-lines v3-lane-compare

V3_DELAY_LINES_DIR := $(V3_DIR)/delay_lines

v3-delay-lines: $(V2_TREE)/.patched $(V3_TREE)/.patched tests/unit/run_delay_line_v3.sh tests/unit/delay_line_v3_tb.sv
	timeout $(BUILD_LIMIT) sh tests/unit/run_delay_line_v3.sh $(V2_TREE) $(V3_TREE) $(V3_DELAY_LINES_DIR)
