# RELEASE 2.0 AGAINST RELEASE 3.0
# The lane comparison bench of v2-lane-compare with release 2.0's lane, renamed r20_, in place of
# release 1.2's, beside release 3.0's lane. Both trees are given as V2_TREE and V3_TREE, each with
# its own design description. Included after tools/tools.mk and tests/tests.mk.
V3_LANE_COMPARE_DIR ?= $(abspath $(BUILD)/v3/lane_compare)
V3_LANE_COMPARE_TREES ?= $(V2_TREE)/.patched $(V3_TREE)/.patched
V3_LANE_COMPARE_SEEDS ?= 1 2 3
V3_SRAM_MODELS := $(addprefix $(KIT_SRAM)/,RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_64x32_c2.v RM_IHPSG13_2P_core_behavioral_ideal.v)

.PHONY: v3-lane-compare

# Every lint warning is fatal, an open port included, less the waivers in the two files.
v3-lane-compare: SIM_LINT = -Wall $(abspath tests/unit/lint.vlt tests/unit/lint_v3.vlt)

# The bench instantiates the older lane as r12_prach_lane and names its releases in messages,
# so a copy in the build folder takes release 2.0's name and labels. The copy stays under a
# tests/unit folder, where the benches' waivers apply.
v3-lane-compare: $(V3_LANE_COMPARE_TREES) tests/unit/lane_compare.sh tests/unit/lane_compare_tb.sv tests/unit/lint_v3.vlt
	test -f "$(V2_TREE)/designs/prach_lane.json" || { echo "v3-lane-compare: V2_TREE must name release 2.0's tree"; exit 1; }
	test -f "$(V3_TREE)/designs/prach_lane.json" || { echo "v3-lane-compare: V3_TREE must name release 3.0's tree"; exit 1; }
	ls $(V3_SRAM_MODELS) > /dev/null
	rm -rf $(V3_LANE_COMPARE_DIR)
	mkdir -p $(V3_LANE_COMPARE_DIR)/tests/unit
	sh tests/unit/lane_compare.sh $(V2_TREE) $(V3_LANE_COMPARE_DIR)/release_2_0 r20_
	sh tests/unit/lane_compare.sh $(V3_TREE) $(V3_LANE_COMPARE_DIR)/release_3_0
	sed -e 's/\<r12_prach_lane\>/r20_prach_lane/' -e 's/release 2\.0/release 3.0/g' -e 's/release 1\.2/release 2.0/g' \
	  tests/unit/lane_compare_tb.sv > $(V3_LANE_COMPARE_DIR)/tests/unit/lane_compare_tb.sv
	grep -q '^  r20_prach_lane lane_1_2 ($$' $(V3_LANE_COMPARE_DIR)/tests/unit/lane_compare_tb.sv \
	  || { echo "v3-lane-compare: the bench no longer instantiates r12_prach_lane as lane_1_2"; exit 1; }
	cat $(V3_LANE_COMPARE_DIR)/release_3_0/files.f $(V3_LANE_COMPARE_DIR)/release_2_0/files.f > $(V3_LANE_COMPARE_DIR)/files.f
	printf '%s\n' $(V3_SRAM_MODELS) $(V3_LANE_COMPARE_DIR)/tests/unit/lane_compare_tb.sv >> $(V3_LANE_COMPARE_DIR)/files.f
	$(call lane_compare_run,$(V3_LANE_COMPARE_DIR),$(V3_LANE_COMPARE_SEEDS))
