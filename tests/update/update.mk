# CONFIGURATION UPDATES AT OCCASION BOUNDARIES
# Read after a tree's own Makefile, which gives BUILD, BENCH_FILES, BENCH_MODELS, sim_build and
# the time limits:
# make -C TREE -f Makefile -f tests/update/update.mk update-bench UPDATE_OUT=DIR
UPDATE_HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
UPDATE_ROOT := $(abspath $(UPDATE_HERE)/../..)
UPDATE_OUT ?= $(abspath $(BUILD))/update
UPDATE_SCENARIOS := four_sent eight_sent four_partial eight_partial
UPDATE_SEEDS ?= 1 2 3
UPDATE_RUN := config
UPDATE_TB := $(UPDATE_ROOT)/tb/prach_update_tb.sv
UPDATE_CASE_FILES := $(foreach scenario,$(UPDATE_SCENARIOS),$(addprefix $(UPDATE_HERE)/$(scenario)/$(UPDATE_RUN)/,stim.hex expect.hex))
UPDATE_RUNS := $(foreach scenario,$(UPDATE_SCENARIOS),$(addprefix $(scenario).ready,$(UPDATE_SEEDS)) $(scenario).random1)
UPDATE_PASSES := $(addprefix $(UPDATE_OUT)/,$(addsuffix .pass,$(UPDATE_RUNS)))

.PHONY: update-bench update-cases

update-bench: $(UPDATE_PASSES)
	@for run in $(UPDATE_RUNS); do printf '%-22s ' $$run; grep '^BENCH' $(UPDATE_OUT)/$$run.log | tail -1; done

# The tree's own bench files, with the wrapper as the top
$(UPDATE_OUT)/prach_update_tb: designs/shorebird_prach.json $(BENCH_FILES) $(BENCH_MODELS) tb/prach_tb.sv \
  tb/prach_port_checks.sv $(UPDATE_TB)
	@test -n "$(BENCH_FILES)" || (echo "no RTL files in designs/shorebird_prach.json"; exit 1)
	mkdir -p $(UPDATE_OUT)
	printf '%s\n' $(abspath $(BENCH_FILES) $(BENCH_MODELS) tb/prach_port_checks.sv tb/prach_tb.sv) $(UPDATE_TB) \
	  > $(UPDATE_OUT)/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,prach_update_tb,$(UPDATE_OUT)/obj,$(UPDATE_OUT)/files.f)
	cp $(UPDATE_OUT)/obj/prach_update_tb $@

# A run SCENARIO.readyN holds rpt_ready high with seed N, and SCENARIO.randomN keeps the bench's
# random back-pressure. It passes when its last BENCH line is BENCH PASS.
update_seed = $(lastword $(subst .ready, ,$(subst .random, ,$(1))))
update_ready = $(if $(findstring .ready,$(1)),+ready_high)

$(UPDATE_OUT)/%.pass: $(UPDATE_OUT)/prach_update_tb $(UPDATE_CASE_FILES)
	rm -f $@
	timeout $(RUN_LIMIT) $(UPDATE_OUT)/prach_update_tb +test=$(UPDATE_RUN) +cases=$(UPDATE_HERE)/$(basename $*) \
	  +seed=$(call update_seed,$*) $(call update_ready,$*) +period_ns=6.51 > $(UPDATE_OUT)/$*.log 2>&1 \
	  || (grep -E '^(ERROR|BENCH)' $(UPDATE_OUT)/$*.log | head; tail -3 $(UPDATE_OUT)/$*.log; echo "update run $* failed"; exit 1)
	test "$$(grep '^BENCH' $(UPDATE_OUT)/$*.log | tail -1)" = "BENCH PASS" \
	  || (grep -E '^(ERROR|BENCH)' $(UPDATE_OUT)/$*.log | head; echo "update run $* failed"; exit 1)
	touch $@

# Cases regenerated with the tree's model must equal the committed ones
update-cases: $(UPDATE_HERE)/gen_cases.py
	rm -rf $(UPDATE_OUT)/cases
	mkdir -p $(UPDATE_OUT)
	timeout $(RUN_LIMIT) python3 $(UPDATE_HERE)/gen_cases.py $(CURDIR) $(UPDATE_OUT)/cases > $(UPDATE_OUT)/cases.log 2>&1 \
	  || (cat $(UPDATE_OUT)/cases.log; exit 1)
	cat $(UPDATE_OUT)/cases.log
	status=0; \
	for scenario in $(UPDATE_SCENARIOS); do \
	  diff -r $(UPDATE_HERE)/$$scenario $(UPDATE_OUT)/cases/$$scenario > /dev/null \
	    && echo "$$scenario: same as committed" || { echo "$$scenario: differs from committed"; status=1; }; \
	done; \
	exit $$status
