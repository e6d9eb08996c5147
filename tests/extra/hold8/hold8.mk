# BROADCAST HOLD IN 8-ROOT MODE
# Read after a tree's own Makefile, which gives BENCH_FILES, BENCH_MODELS, sim_build and the time
# limits: make -C TREE -f Makefile -f tests/extra/hold8/hold8.mk hold8 HOLD8_OUT=DIR
HOLD8_HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
HOLD8_OUT ?= $(abspath $(BUILD))/hold8
HOLD8_TEST := gaps
HOLD8_CASE := $(HOLD8_HERE)/cases/$(HOLD8_TEST)
HOLD8_BENCH := $(abspath $(BENCH_FILES) $(BENCH_MODELS)) $(HOLD8_HERE)/hold8_check.sv \
  $(abspath tb/prach_port_checks.sv tb/prach_tb.sv)
HOLD8_LOG := $(HOLD8_OUT)/run.log

.PHONY: hold8

# The case is generated afresh with the tree's model and must equal the committed one.
hold8: designs/shorebird_prach.json $(HOLD8_BENCH) $(HOLD8_HERE)/gen_hold8.py $(HOLD8_CASE)/stim.hex \
  $(HOLD8_CASE)/expect.hex
	@test -n "$(BENCH_FILES)" || (echo "no RTL files in designs/shorebird_prach.json"; exit 1)
	rm -rf $(HOLD8_OUT)/case $(HOLD8_OUT)/obj $(HOLD8_LOG)
	mkdir -p $(HOLD8_OUT)
	timeout $(RUN_LIMIT) python3 $(HOLD8_HERE)/gen_hold8.py --root $(CURDIR) --out $(HOLD8_OUT)/case \
	  > $(HOLD8_OUT)/generate.log 2>&1 || (cat $(HOLD8_OUT)/generate.log; exit 1)
	cmp $(HOLD8_OUT)/case/$(HOLD8_TEST)/stim.hex $(HOLD8_CASE)/stim.hex
	cmp $(HOLD8_OUT)/case/$(HOLD8_TEST)/expect.hex $(HOLD8_CASE)/expect.hex
	printf '%s\n' $(HOLD8_BENCH) > $(HOLD8_OUT)/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,prach_tb,$(HOLD8_OUT)/obj,$(HOLD8_OUT)/files.f)
	timeout $(RUN_LIMIT) $(HOLD8_OUT)/obj/prach_tb +cases=$(HOLD8_HERE)/cases +test=$(HOLD8_TEST) +period_ns=6.51 \
	  > $(HOLD8_LOG) 2>&1 || (grep -E '^(ERROR|BENCH|HOLD8)' $(HOLD8_LOG) | head -20; tail -3 $(HOLD8_LOG); \
	  echo "hold8 run failed"; exit 1)
	grep -E '^(HOLD8|FIGURE)' $(HOLD8_LOG)
	test "$$(grep '^BENCH' $(HOLD8_LOG) | tail -1)" = "BENCH PASS" \
	  || (grep -E '^(ERROR|BENCH)' $(HOLD8_LOG) | head; echo "hold8 bench line is not BENCH PASS"; exit 1)
	! grep -q '^HOLD8 FAIL' $(HOLD8_LOG)
	$(call pass_line,$(HOLD8_LOG),^HOLD8 PASS)
