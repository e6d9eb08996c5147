# LAYOUT CHECKS
# Included by the top Makefile after tools/tools.mk (SIM_BUILD) and the flow (LANE_DIR, TOP_DIR).
# Each target reads the layouts of CHECKS_STAGE (final, or place before the layouts are routed)
# and writes into a folder of its own under build/checks.
CHECKS_STAGE ?= final
CHECKS_OUT := $(BUILD)/checks
CHECKS_LIMIT ?= 3600
CHECKS_LANE_NETLIST = $(LANE_DIR)/$(CHECKS_STAGE).v
CHECKS_TOP_NETLIST = $(TOP_DIR)/$(CHECKS_STAGE).v
CHECKS_LANE_DEF = $(LANE_DIR)/$(CHECKS_STAGE).def
CHECKS_TOP_DEF = $(TOP_DIR)/$(CHECKS_STAGE).def
CHECKS_LANE_LEF = $(LANE_DIR)/views/prach_lane.lef
CHECKS_PYTHON ?= $(PYTHON_EXE)
CHECKS_OPENROAD ?= openroad -exit -no_splash -threads 1
CHECKS_OPENROAD_PYTHON ?= openroad -python -exit -no_splash

.PHONY: layout-checks layout-checks-eco scan-chains scan-shift scan-shift-lane scan-shift-top flat-sessions flat-timing clock-skew tm2-spacing \
  utilization boundary-report clock-tree-report

layout-checks: scan-shift flat-timing clock-skew boundary-report clock-tree-report tm2-spacing utilization

# The same checks on the latest ECO's top (release 1.2), with both levels' parasitics extracted
# with the technology LEF's via resistance, and the four-state run in its patched copy of the tree.
layout-checks-eco:
	status=0; \
	XCHECK_SIM="$(XCHECK_SIM)" bash $(ECO2_TREE)/tests/xcheck/run_xcheck.sh $(abspath $(BUILD))/checks_eco/xcheck || status=1; \
	$(MAKE) -k layout-checks CHECKS_OUT=$(BUILD)/checks_eco CHECKS_TOP_NETLIST=$(ECO2_DIR)/final.v \
	  CHECKS_TOP_DEF=$(ECO2_DIR)/final.def CHECKS_TM2_LAYOUT=$(ECO2_DIR)/final.gds \
	  CHECKS_TOP_SPEF_slow=$(ECO2_DIR)/final_slow.spef CHECKS_TOP_SPEF_fast=$(ECO2_DIR)/final_fast.spef \
	  CHECKS_LANE_SPEF_slow=$(LANE_VIEWS_LEF_DIR)/prach_lane_slow.spef CHECKS_LANE_SPEF_fast=$(LANE_VIEWS_LEF_DIR)/prach_lane_fast.spef \
	  || status=1; \
	exit $$status

# SCAN CHAINS
# Every flop of the top and the lane on a chain, with scan_en on its scan enable, read from the
# DEFs alone, so that any top layout can be judged (CHECKS_TOP_DEF=build/eco2/final.def). The
# scan shift targets run the same count before they build.
scan-chains:
	python3 tests/checks/scan_lengths.py shorebird_prach $(CHECKS_TOP_DEF) --lane-def $(CHECKS_LANE_DEF) \
	  --lane-lef $(CHECKS_LANE_LEF)

# SCAN SHIFT
# Both levels' netlists as laid out, with the kit's SRAM models and the cells' models from Liberty.
CHECKS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
scan_env = SIM_BUILD='$(SIM_BUILD)' LANE_LEF=$(CHECKS_LANE_LEF) CELL_LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  SRAM_MODELS='$(addprefix $(CHECKS_SRAM)/,RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_64x32_c2.v RM_IHPSG13_2P_core_behavioral_ideal.v)'

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	mkdir -p $(CHECKS_OUT)
	$(scan_env) timeout $(CHECKS_LIMIT) sh tests/checks/scan_shift.sh $(CHECKS_OUT)/scan_lane prach_lane \
	  $(CHECKS_LANE_NETLIST) $(CHECKS_LANE_DEF)

scan-shift-top:
	mkdir -p $(CHECKS_OUT)
	$(scan_env) timeout $(CHECKS_LIMIT) sh tests/checks/scan_shift.sh $(CHECKS_OUT)/scan_top shorebird_prach \
	  $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_DEF) $(CHECKS_LANE_NETLIST) $(CHECKS_LANE_DEF)

# FLAT TIMING AND CLOCK SKEW
# Four sessions, func and shift at the slow and fast corners, whose logs both checks read, and
# the lane's own sessions for its clock insertion. Each
# level's parasitics come from its SPEF where CHECKS_TOP_SPEF_<corner> or CHECKS_LANE_SPEF_<corner>
# names one, and otherwise from its DEF: extracted when routed, estimated from the placement
# before that. Placed netlists have no clock tree, so their clocks stay ideal.
FLAT_DIR := $(CHECKS_OUT)/flat
FLAT_STA ?= sta -no_splash -exit
FLAT_LOGS := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_DIR)/$(mode)_$(corner).log))
CHECKS_TOP_SPEF_slow ?=
CHECKS_TOP_SPEF_fast ?=
CHECKS_LANE_SPEF_slow ?=
CHECKS_LANE_SPEF_fast ?=
flat_env = FLAT_STA='$(FLAT_STA)' FLAT_OPENROAD='$(CHECKS_OPENROAD)' \
  FLAT_IDEAL_CLOCKS=$(if $(filter floorplan place,$(CHECKS_STAGE)),1,0) \
  FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECKS_LANE_NETLIST) \
  FLAT_TOP_DEF=$(CHECKS_TOP_DEF) FLAT_LANE_DEF=$(CHECKS_LANE_DEF) FLAT_LANE_LEF=$(CHECKS_LANE_LEF) \
  FLAT_TOP_SPEF_slow=$(CHECKS_TOP_SPEF_slow) FLAT_TOP_SPEF_fast=$(CHECKS_TOP_SPEF_fast) \
  FLAT_LANE_SPEF_slow=$(CHECKS_LANE_SPEF_slow) FLAT_LANE_SPEF_fast=$(CHECKS_LANE_SPEF_fast)

# The layouts are read, never made here: a prerequisite on them would start the flow.
flat-sessions:
	$(flat_env) timeout $(CHECKS_LIMIT) sh tests/checks/flat_sessions.sh $(FLAT_DIR)

flat-timing: flat-sessions
	@status=0; \
	for log in $(FLAT_LOGS); do \
	  session=$$(basename $$log .log); \
	  grep -h -E '^(PARASITICS|CLOCKS|FIGURE|FLAT)' $$log | sed "s|^|$$session |"; \
	  grep -q '^FLAT PASS' $$log || { grep -q '^FLAT FAIL' $$log || tail -5 $$log; status=1; }; \
	done; \
	exit $$status

clock-skew: flat-sessions
	python3 tests/checks/clock_skew.py $(FLAT_DIR) $(LANE_DIR)/views

# LANE BOUNDARY
# Slack through the lanes' pins from the flat sessions, and where each pin's connection ends in
# the top's routed DEF.
boundary-report: flat-sessions
	mkdir -p $(CHECKS_OUT)
	timeout $(CHECKS_LIMIT) $(CHECKS_OPENROAD_PYTHON) tests/checks/boundary_hops.py $(CHECKS_TOP_DEF) \
	  $(CHECKS_LANE_LEF) > $(CHECKS_OUT)/boundary_hops.log 2>&1 || (tail -5 $(CHECKS_OUT)/boundary_hops.log; exit 1)
	python3 tests/checks/boundary_report.py $(FLAT_DIR) $(CHECKS_OUT)/boundary_hops.log

# CLOCK TREE
# Each level's routed DEF with the flow's parasitics of each corner, in four sessions at once.
TREE_DIR := $(CHECKS_OUT)/tree
tree_session = TREE_LEVEL=$(1) TREE_CORNER=$(2) TREE_DEF=$(3) TREE_SPEF=$(dir $(3))$(CHECKS_STAGE)_$(2).spef \
  TREE_LANE_LEF=$(CHECKS_LANE_LEF) TREE_LANE_LIB=$(LANE_DIR)/views/prach_lane_$(2).lib \
  timeout $(CHECKS_LIMIT) $(CHECKS_OPENROAD) tests/checks/clock_tree.tcl > $(TREE_DIR)/$(1)_$(2).log 2>&1

clock-tree-report:
	mkdir -p $(TREE_DIR)
	rm -f $(TREE_DIR)/*.log
	$(foreach corner,slow fast,$(call tree_session,prach_lane,$(corner),$(CHECKS_LANE_DEF)) & \
	  $(call tree_session,shorebird_prach,$(corner),$(CHECKS_TOP_DEF)) & ) wait
	python3 tests/checks/clock_tree.py $(TREE_DIR)

# TOPMETAL2 SPACING
# The top's GDS, or its DEF's straps (CHECKS_TM2_LAYOUT=$(TOP_DIR)/place.def) before the GDS exists.
CHECKS_TM2_LAYOUT ?= $(TOP_DIR)/final.gds

tm2-spacing:
	mkdir -p $(CHECKS_OUT)
	timeout $(CHECKS_LIMIT) $(CHECKS_PYTHON) tests/checks/tm2_spacing.py $(CHECKS_TM2_LAYOUT) > $(CHECKS_OUT)/tm2_spacing.log 2>&1 \
	  || (cat $(CHECKS_OUT)/tm2_spacing.log; exit 1)
	cat $(CHECKS_OUT)/tm2_spacing.log

# UTILIZATION
utilization:
	mkdir -p $(CHECKS_OUT)
	status=0; \
	python3 tests/checks/utilization.py prach_lane $(CHECKS_LANE_DEF) --lane-lef $(CHECKS_LANE_LEF) || status=1; \
	python3 tests/checks/utilization.py shorebird_prach $(CHECKS_TOP_DEF) --lane-lef $(CHECKS_LANE_LEF) || status=1; \
	exit $$status

# KIT DRC EXTRA RULES
# Outside CI and sign-off, which runs the kit's main deck: the kit's extra-rule deck
# (sg13g2_maximal) on DRC_EXTRA_GDS, such as the ECO's build/eco/final.gds. The kit's runner
# starts that deck as one KLayout process, which gave no result at the top in 4.9 hours, so
# drc_extra.sh runs it in parts of rule families, DRC_EXTRA_JOBS at a time, each part with
# only the layers that its rules need. Every violation is listed in summary.txt, and any
# violation, a failed or timed-out part or a missing report fails. trace.txt says which
# markers lie inside the outline of a kit SRAM and which do not.
.PHONY: drc-extra
DRC_EXTRA_GDS ?= $(TOP_DIR)/final.gds
DRC_EXTRA_JOBS ?= 6
DRC_EXTRA_LIMIT ?= 14400
DRC_EXTRA_DIR := $(CHECKS_OUT)/drc_extra
drc-extra:
	rm -rf $(DRC_EXTRA_DIR) && mkdir -p $(DRC_EXTRA_DIR)
	status=0; \
	DRC_PYTHON=$(CHECKS_PYTHON) bash tests/checks/drc_extra.sh $(abspath $(DRC_EXTRA_DIR)) $(abspath $(DRC_EXTRA_GDS)) \
	  shorebird_prach $(DRC_EXTRA_JOBS) $(DRC_EXTRA_LIMIT) > $(DRC_EXTRA_DIR)/parts.txt || status=1; \
	cat $(DRC_EXTRA_DIR)/parts.txt; \
	$(CHECKS_PYTHON) tests/checks/drc_summary.py $(DRC_EXTRA_DIR) --decks $(DRC_EXTRA_DIR)/decks \
	  > $(DRC_EXTRA_DIR)/summary.txt || status=1; \
	cat $(DRC_EXTRA_DIR)/summary.txt; \
	$(CHECKS_PYTHON) tests/checks/drc_trace.py $(DRC_EXTRA_DIR) $(abspath $(DRC_EXTRA_GDS)) \
	  > $(DRC_EXTRA_DIR)/trace.txt || status=1; \
	cat $(DRC_EXTRA_DIR)/trace.txt; \
	exit $$status
