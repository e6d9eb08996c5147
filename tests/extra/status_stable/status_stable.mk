# STABILITY OF THE STATUS COPY
# Read after a tree's own Makefile, which gives BUILD, sim_build and the time limits:
# make -C TREE -f Makefile -f tests/extra/status_stable/status_stable.mk status-stable STATUS_STABLE_OUT=DIR
STATUS_STABLE_HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
STATUS_STABLE_OUT ?= $(abspath $(BUILD))/status_stable
STATUS_STABLE_RTL ?= $(CURDIR)/rtl
STATUS_STABLE_EPISODES ?= 3000
STATUS_STABLE_FILES := $(addprefix $(STATUS_STABLE_RTL)/,sync_2ff.sv reset_sync.sv cfg_ring.sv cfg_cdc.sv \
  cfg_status_cdc.sv cfg_link.sv) $(STATUS_STABLE_HERE)/status_stable_tb.sv

# Clock settings as core period, ring period and ring offset in ps. The first eight are the
# specification's clocks at several phases and within 250 ppm of them, where odd periods put the
# phase on a 1 ps grid. The last four move one clock far from its rate.
STATUS_STABLE_CLOCKS ?= 6510:40000:0 6510:40000:3 6510:40000:17000 6511:40000:0 6509:40000:7 6510:40007:0 \
  6510:39993:11 6511:39991:23000 6510:20000:0 6510:50000:0 5003:40000:0 8001:40000:0

.PHONY: status-stable

# Random start values in every flop, and a seed of its own for each run
status-stable: $(STATUS_STABLE_FILES)
	rm -rf $(STATUS_STABLE_OUT)
	mkdir -p $(STATUS_STABLE_OUT)
	printf '%s\n' --x-assign unique --x-initial unique $(STATUS_STABLE_FILES) > $(STATUS_STABLE_OUT)/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,status_stable_tb,$(STATUS_STABLE_OUT)/obj,$(STATUS_STABLE_OUT)/files.f)
	status=0; run=0; \
	for clocks in $(STATUS_STABLE_CLOCKS); do \
	  run=$$((run + 1)); \
	  core=$${clocks%%:*}; rest=$${clocks#*:}; ring=$${rest%%:*}; offset=$${rest#*:}; \
	  log=$(STATUS_STABLE_OUT)/run$$run.log; \
	  timeout $(RUN_LIMIT) $(STATUS_STABLE_OUT)/obj/status_stable_tb +core_period_ps=$$core +ring_period_ps=$$ring \
	    +ring_offset_ps=$$offset +episodes=$(STATUS_STABLE_EPISODES) +verilator+seed+$$run +verilator+rand+reset+2 \
	    > $$log 2>&1 || status=1; \
	  grep -q '^STATUS_STABLE PASS' $$log || status=1; \
	  echo "core $$core ps, ring $$ring ps from $$offset ps: $$(grep -E '^STATUS_STABLE (PASS|FAIL)' $$log | head -2)"; \
	done; \
	exit $$status
