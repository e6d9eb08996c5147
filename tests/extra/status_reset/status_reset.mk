# STATUS LINK WITH A LATE RESET AT THE LOAD GATE
# Read after a tree's own Makefile, which gives BUILD, sim_build and the time limits:
# make -C TREE -f Makefile -f tests/extra/status_reset/status_reset.mk status-reset STATUS_RESET_OUT=DIR
STATUS_RESET_HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
STATUS_RESET_OUT ?= $(abspath $(BUILD))/status_reset
STATUS_RESET_RTL ?= $(CURDIR)/rtl
STATUS_RESET_EPISODES ?= 3000
STATUS_RESET_FILES := $(addprefix $(STATUS_RESET_RTL)/,sync_2ff.sv reset_sync.sv cfg_ring.sv cfg_cdc.sv cfg_link.sv) \
  $(STATUS_RESET_HERE)/../status_stable/status_stable_tb.sv $(STATUS_RESET_HERE)/status_reset_monitor.sv

# Delays of the reset at the load gate, as time literals, one build each
STATUS_RESET_DELAYS ?= 500ps 3ns 8ns

# Core period, ring period and ring offset in ps, as in status-stable
STATUS_RESET_CLOCKS ?= 6510:40000:0 6510:40000:17000 6511:39991:23000 6510:20000:0 5003:40000:0 8001:40000:0

# The reset input of the load line alone takes a transport-delayed copy of core_rst_n
STATUS_RESET_EDIT = /^[[:space:]]*assign[[:space:]]+load[[:space:]]*=[[:space:]]*core_rst_n[[:space:]]*&/ { \
  hits++; \
  print "  logic core_rst_n_load;"; \
  print "  always @(core_rst_n) core_rst_n_load <= \#" delay " core_rst_n;"; \
  sub(/core_rst_n/, "core_rst_n_load"); \
} \
{ print } \
END { exit hits != 1 }

.PHONY: status-reset

# Random start values in every flop, and the same seed for a clock setting at every delay
status-reset: $(STATUS_RESET_FILES) $(STATUS_RESET_RTL)/cfg_status_cdc.sv
	rm -rf $(STATUS_RESET_OUT)
	mkdir -p $(STATUS_RESET_OUT)
	status=0; \
	for delay in $(STATUS_RESET_DELAYS); do \
	  out=$(STATUS_RESET_OUT)/$$delay; \
	  mkdir -p $$out; \
	  awk -v delay=$$delay '$(STATUS_RESET_EDIT)' $(STATUS_RESET_RTL)/cfg_status_cdc.sv > $$out/cfg_status_cdc.sv || \
	    { echo "delay $$delay: the load line of cfg_status_cdc.sv was not found exactly once"; exit 1; }; \
	  printf '%s\n' --x-assign unique --x-initial unique $(STATUS_RESET_FILES) $$out/cfg_status_cdc.sv > $$out/files.f; \
	  timeout $(BUILD_LIMIT) $(call sim_build,status_stable_tb,$$out/obj,$$out/files.f) || exit 1; \
	  run=0; \
	  for clocks in $(STATUS_RESET_CLOCKS); do \
	    run=$$((run + 1)); \
	    core=$${clocks%%:*}; rest=$${clocks#*:}; ring=$${rest%%:*}; offset=$${rest#*:}; \
	    log=$$out/run$$run.log; \
	    timeout $(RUN_LIMIT) $$out/obj/status_stable_tb +core_period_ps=$$core +ring_period_ps=$$ring \
	      +ring_offset_ps=$$offset +episodes=$(STATUS_RESET_EPISODES) +verilator+seed+$$run +verilator+rand+reset+2 \
	      > $$log 2>&1 || status=1; \
	    grep -q '^STATUS_STABLE PASS' $$log || status=1; \
	    grep -q '^STATUS_RESET PASS' $$log || status=1; \
	    echo "delay $$delay, core $$core ps, ring $$ring ps from $$offset ps:"; \
	    { grep -m1 -E '^STATUS_STABLE (PASS|FAIL)' $$log; grep -E '^STATUS_STABLE FAIL: [0-9]+ errors' $$log; \
	      grep -m1 -E '^STATUS_RESET (PASS|FAIL)' $$log; grep -E '^(STATUS_RESET FAIL: [0-9]+ errors|FIGURE status_reset)' $$log; \
	    } | sed 's/^/  /'; \
	  done; \
	done; \
	exit $$status
