# HAND-OFF VIEWS
# The lane's from its final database, the top's from HANDOFF_TOP_SOURCE (release 1.2's ECO in
# this tree; release 3.0's top in its copy, flow/v3.mk), or copied where those stages already
# wrote them. The lane's SPEF and Liberty are those extracted with the technology
# LEF's via resistance, which the ECOs' tops were repaired and signed off with.
HANDOFF_DIR ?= $(abspath $(BUILD)/handoff)
HANDOFF_TOP_SOURCE ?= $(ECO2_DIR)
HANDOFF_TOP_BUILD ?= eco2
HANDOFF_LANE := $(HANDOFF_DIR)/prach_lane
HANDOFF_TOP := $(HANDOFF_DIR)/shorebird_prach
HANDOFF_SCRIPTS := flow/lib/run_handoff.tcl flow/lib/kit.tcl flow/lib/read_design.tcl

# handoff_views LEVEL
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _pwr.v _slow.spef _fast.spef \
  _slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc)

# handoff_session LEVEL, DIR, STEP[, SETTINGS]: SETTINGS come after the flow's and replace them
handoff_session = $(flow_env) $(4) FLOW_BLOCK=$(1) FLOW_RESULTS=$(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_STEP=$(3) \
  $(call pnr_run,flow/lib/run_handoff.tcl,$(HANDOFF_DIR)/$(1)/$(3).log)

.PHONY: handoff-views handoff-liberty-check

handoff-views: final-lane $(HANDOFF_TOP_BUILD) $(call handoff_views,prach_lane) $(call handoff_views,shorebird_prach) \
  $(HANDOFF_TOP)/gds_check.log

# COPIES
# The final stage's slow and fast SPEF are its nominal extraction of the final database, scaled
# by scale_spef.py as sign-off scales its own.
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(3)%.spef
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_copies,prach_lane,$(LANE_DIR),$(LANE_VIEWS_LEF_DIR)/prach_lane_))
$(eval $(call handoff_copies,shorebird_prach,$(HANDOFF_TOP_SOURCE),$(HANDOFF_TOP_SOURCE)/final_))

$(HANDOFF_LANE)/prach_lane.lef: $(LANE_VIEWS_LEF_DIR)/prach_lane.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LANE)/prach_lane_%.lib: $(LANE_VIEWS_LEF_DIR)/prach_lane_%.lib
	mkdir -p $(@D)
	cp $< $@

# SDC, NETLIST WITH SUPPLIES AND THE TOP'S ABSTRACT
# One session for each mode, since the SDC is evaluated once in a session.
LANE_FINAL := $(LANE_DIR)/final.odb $(LANE_VIEWS_LEF) constraints/prach_lane.sdc \
  flow/prach_lane/setup.tcl $(HANDOFF_SCRIPTS)
TOP_FINAL := $(HANDOFF_TOP_SOURCE)/final.odb $(LANE_VIEWS_LEF) constraints/shorebird_prach.sdc flow/shorebird_prach/setup.tcl \
  $(HANDOFF_SCRIPTS)
lane_handoff_session = HANDOFF_SPEF=$(LANE_VIEWS_LEF_DIR)/prach_lane $(call handoff_session,prach_lane,$(LANE_DIR),$(1))
top_handoff_session = $(call handoff_session,shorebird_prach,$(HANDOFF_TOP_SOURCE),$(1),FLOW_LANE_VIEWS=$(LANE_VIEWS_LEF_DIR))

$(HANDOFF_LANE)/prach_lane_func.sdc $(HANDOFF_LANE)/prach_lane_pwr.v &: $(LANE_FINAL)
	mkdir -p $(HANDOFF_LANE)
	SIGNOFF_MODE=func $(call lane_handoff_session,func)

$(HANDOFF_LANE)/prach_lane_shift.sdc: $(LANE_FINAL)
	mkdir -p $(HANDOFF_LANE)
	SIGNOFF_MODE=shift $(call lane_handoff_session,shift)

$(HANDOFF_TOP)/shorebird_prach_func.sdc $(HANDOFF_TOP)/shorebird_prach_pwr.v $(HANDOFF_TOP)/shorebird_prach.lef &: $(TOP_FINAL)
	mkdir -p $(HANDOFF_TOP)
	SIGNOFF_MODE=func HANDOFF_LEF=$(HANDOFF_TOP)/shorebird_prach.lef $(call top_handoff_session,func)

$(HANDOFF_TOP)/shorebird_prach_shift.sdc: $(TOP_FINAL)
	mkdir -p $(HANDOFF_TOP)
	SIGNOFF_MODE=shift $(call top_handoff_session,shift)

# TOP LIBERTY
# Each corner in a session of its own, in the functional mode.
$(HANDOFF_TOP)/shorebird_prach_%.lib: $(TOP_FINAL)
	mkdir -p $(HANDOFF_TOP)
	SIGNOFF_MODE= $(call top_handoff_session,$*)

# GDS CHECK
# The top's GDS must hold the lane's layout as one cell placed four times, with every cell
# and SRAM layout merged in, under a single top cell.
$(HANDOFF_TOP)/gds_check.log: $(HANDOFF_TOP)/shorebird_prach.gds $(HANDOFF_LANE)/prach_lane.gds tests/checks/handoff_gds.py
	$(PYTHON_EXE) tests/checks/handoff_gds.py $(HANDOFF_TOP)/shorebird_prach.gds --lane $(HANDOFF_LANE)/prach_lane.gds \
	  > $@.new 2>&1 || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

# TOP LIBERTY AGAINST FLAT TIMING
# The top's Liberty in a wrapper and the flat netlists of the top and the four lanes with their
# SPEF, at the slow and fast corners, timed with the same constraints in four sessions.
LIBCHECK_DIR := $(HANDOFF_DIR)/liberty_check

handoff-liberty-check: $(HANDOFF_TOP)/shorebird_prach_slow.lib $(HANDOFF_TOP)/shorebird_prach_fast.lib
	mkdir -p $(LIBCHECK_DIR)
	rm -f $(LIBCHECK_DIR)/*.log
	for view in flat model; do \
	  for corner in slow fast; do \
	    SIGNOFF_MODE=func LIBCHECK_VIEW=$$view LIBCHECK_CORNER=$$corner LIBCHECK_OUT=$(LIBCHECK_DIR) \
	      LIBCHECK_MODEL=$(HANDOFF_TOP)/shorebird_prach_$$corner.lib \
	      LIBCHECK_TOP_NETLIST=$(HANDOFF_TOP_SOURCE)/final.v LIBCHECK_LANE_NETLIST=$(LANE_DIR)/final.v \
	      LIBCHECK_TOP_SPEF=$(HANDOFF_TOP_SOURCE)/final_$$corner.spef LIBCHECK_LANE_SPEF=$(LANE_VIEWS_LEF_DIR)/prach_lane_$$corner.spef \
	      $(STA) tests/checks/liberty_flat.tcl > $(LIBCHECK_DIR)/$${view}_$$corner.log 2>&1 & \
	  done; \
	done; \
	wait
	python3 tests/checks/liberty_compare.py $(LIBCHECK_DIR) > $(LIBCHECK_DIR)/compare.txt; \
	  status=$$?; cat $(LIBCHECK_DIR)/compare.txt; exit $$status
