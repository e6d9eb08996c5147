# EQUIVALENCE
# Proves the netlist of EQCHECK_STAGE (synth, place, cts, route or final) of each level equal
# to the RTL, with the scan chains cut off and scan_en and test_mode held low.
EQCHECK_STAGE ?= final
EQCHECK_THREADS ?= $(THREADS)
EQCHECK_WALL ?= 600
EQCHECK_ROOT ?= $(abspath $(BUILD))/eqcheck
EQCHECK = python3 tools/eqcheck/run.py --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL) \
  --constant scan_en=0 --constant test_mode=0 --scan-out scan_out

# eqcheck_input DIR: what make builds before the check
eqcheck_input = $(if $(filter synth,$(EQCHECK_STAGE)),$(1)/synth.v,$(1)/$(EQCHECK_STAGE).odb)

EQCHECK_LANE = $(EQCHECK) --top prach_lane --clock core_clk \
  --netlist $(LANE_DIR)/$(EQCHECK_STAGE).v $(RTL_IHP)

# The top's chains run through the lanes, whose scan pins the RTL ties off.
EQCHECK_TOP = $(EQCHECK) --top shorebird_prach --clock core_clk --clock ring_clk --blackbox prach_lane \
  --box prach_lane --box-tie scan_in:8 --boxes 4 \
  --netlist $(TOP_DIR)/$(EQCHECK_STAGE).v $(RTL_IHP)

.PHONY: equivalence eqcheck eqcheck-lane eqcheck-top eqcheck-fault-lane eqcheck-fault-top

# The name that the rest of the repository uses.
equivalence: eqcheck

eqcheck: eqcheck-lane eqcheck-top

eqcheck-lane: $(call eqcheck_input,$(LANE_DIR))
	$(EQCHECK_LANE) --work $(EQCHECK_ROOT)/prach_lane

eqcheck-top: $(call eqcheck_input,$(TOP_DIR))
	$(EQCHECK_TOP) --work $(EQCHECK_ROOT)/shorebird_prach

# SELF-TEST
# The output buffer of one reset control port becomes an inverter, and the check must report a
# difference. A layout stage is needed, since synthesis puts no buffers at the ports. A fault
# deep in the datapath can end without an answer instead (exit 2), which fails as well.
eqcheck-fault-lane: $(call eqcheck_input,$(LANE_DIR))
	$(EQCHECK_LANE) --work $(EQCHECK_ROOT)/prach_lane_fault --invert-output pdp_valid

eqcheck-fault-top: $(call eqcheck_input,$(TOP_DIR))
	$(EQCHECK_TOP) --work $(EQCHECK_ROOT)/shorebird_prach_fault --invert-output spec_ready

# FUNCTIONAL ECOS
# Each ECO's final netlist against the patched RTL in its copy of the tree (eqcheck_eco DIR).
eqcheck_eco = $(EQCHECK) --top shorebird_prach --clock core_clk --clock ring_clk --blackbox prach_lane \
  --box prach_lane --box-tie scan_in:8 --boxes 4 \
  --netlist $(1)/final.v $(addprefix $(1)/tree/,$(RTL_IHP))

.PHONY: equivalence-eco eqcheck-eco eqcheck-fault-eco equivalence-eco2 eqcheck-eco2 eqcheck-fault-eco2

equivalence-eco: eqcheck-eco

equivalence-eco2: eqcheck-eco2

eqcheck-eco: $(ECO_DIR)/final.odb
	$(call eqcheck_eco,$(ECO_DIR)) --work $(EQCHECK_ROOT)/eco

eqcheck-fault-eco: $(ECO_DIR)/final.odb
	$(call eqcheck_eco,$(ECO_DIR)) --work $(EQCHECK_ROOT)/eco_fault --invert-output spec_ready

eqcheck-eco2: $(ECO2_DIR)/final.odb
	$(call eqcheck_eco,$(ECO2_DIR)) --work $(EQCHECK_ROOT)/eco2

eqcheck-fault-eco2: $(ECO2_DIR)/final.odb
	$(call eqcheck_eco,$(ECO2_DIR)) --work $(EQCHECK_ROOT)/eco2_fault --invert-output spec_ready
