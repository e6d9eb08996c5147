# AGE OF THE STATUS COPY
# Read after a tree's own Makefile, which gives BUILD, sim_build, pass_line and the time limits:
# make -C TREE -f Makefile -f tests/extra/status_age/status_age.mk status-age STATUS_AGE_OUT=DIR
STATUS_AGE_HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
STATUS_AGE_OUT ?= $(abspath $(BUILD))/status_age
STATUS_AGE_RTL ?= $(CURDIR)/rtl

# Nine ring cycles less two core cycles at 25 MHz and 153.6 MHz is 346.98 ns
STATUS_AGE_BOUND ?= 347
STATUS_AGE_READS ?= 4000

# Start offsets of the ring clock in ps. The phase between the clocks steps on a 10 ps grid
# during a run, so offsets within 10 ps place that grid differently.
STATUS_AGE_OFFSETS ?= 0 1 3 4 6 7 9 15000
STATUS_AGE_FILES := $(addprefix $(STATUS_AGE_RTL)/,sync_2ff.sv reset_sync.sv cfg_ring.sv cfg_cdc.sv \
  cfg_status_cdc.sv cfg_link.sv) $(STATUS_AGE_HERE)/status_age_tb.sv

.PHONY: status-age

status-age: $(STATUS_AGE_FILES)
	rm -rf $(STATUS_AGE_OUT)
	mkdir -p $(STATUS_AGE_OUT)
	printf '%s\n' $(STATUS_AGE_FILES) > $(STATUS_AGE_OUT)/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,status_age_tb,$(STATUS_AGE_OUT)/obj,$(STATUS_AGE_OUT)/files.f)
	status=0; \
	for offset in $(STATUS_AGE_OFFSETS); do \
	  log=$(STATUS_AGE_OUT)/offset$$offset.log; \
	  timeout $(RUN_LIMIT) $(STATUS_AGE_OUT)/obj/status_age_tb +bound_ns=$(STATUS_AGE_BOUND) +reads=$(STATUS_AGE_READS) \
	    +ring_offset_ps=$$offset +verilator+seed+$$((offset + 1)) > $$log 2>&1 || status=1; \
	  grep -q '^STATUS_AGE PASS' $$log || status=1; \
	  echo "offset $$offset ps: $$(grep -E '^STATUS_AGE (PASS|FAIL)' $$log | head -3)"; \
	done; \
	cat $(STATUS_AGE_OUT)/offset*.log | awk '/^FIGURE status_age_largest_ns/ { if ($$3 > largest) largest = $$3 } \
	  END { printf "largest age over all offsets: %.3f ns (bound $(STATUS_AGE_BOUND) ns)\n", largest }'; \
	exit $$status
