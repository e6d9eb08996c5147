BUILD ?= build
LANE_DIR := $(abspath $(BUILD)/prach_lane)
TOP_DIR := $(abspath $(BUILD)/shorebird_prach)
SKY130_DIR := $(abspath $(BUILD)/sky130)
ECO_DIR := $(abspath $(BUILD)/eco)
ECO_TREE := $(ECO_DIR)/tree
ECO2_DIR := $(abspath $(BUILD)/eco2)
ECO2_TREE := $(ECO2_DIR)/tree

# RTL
# The package goes first, then the generated tables, the common units and the kit's wrappers.
RTL_COMMON := rtl/prach_pkg.sv $(sort $(wildcard rtl/gen/*.sv)) $(filter-out rtl/prach_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_IHP := $(RTL_COMMON) $(sort $(wildcard rtl/ihp/*.sv))
RTL_SKY130 := $(RTL_COMMON) $(sort $(wildcard rtl/sky130/*.sv))

.DEFAULT_GOAL := layout

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/release.mk
include flow/v2.mk
include flow/v3.mk
include flow/v31.mk
include flow/handoff.mk
-include tests/tests.mk
-include tests/checks/checks.mk
-include tests/unit/lane_compare_v3.mk
