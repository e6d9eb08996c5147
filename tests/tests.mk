# CHECKS
# Included by the top Makefile after tools/tools.mk, which gives sim_build.
BUILD ?= build
UNIT_DIR := $(BUILD)/unit
BENCH_DIR := $(BUILD)/bench
CHECK_DIR := $(BUILD)/checks

# Every step runs under a time limit, so a hung simulation or tool fails its target.
BUILD_LIMIT ?= 900
RUN_LIMIT ?= 300
SIGNOFF_LIMIT ?= 3600
SIGNOFF_CORES ?= 4

comma := ,

# pass_line LOG PATTERN: the log holds the pass line, else its end is shown
pass_line = grep -q -E '$(2)' $(1) || (tail -15 $(1); echo "no '$(2)' in $(1)"; exit 1)

.PHONY: model-check unit bench signoff signoff-quick floorplan-check early ci
.PHONY: unit-picker unit-cfg-link unit-spec-path unit-ifft unit-zc unit-pdp-accum unit-lane
.PHONY: unit-delay-line unit-twiddle unit-conj-mult

# REFERENCE MODEL
model-check:
	mkdir -p $(CHECK_DIR)
	timeout $(RUN_LIMIT) python3 model/selftest.py > $(CHECK_DIR)/model.log 2>&1 || (tail -20 $(CHECK_DIR)/model.log; exit 1)
	tail -1 $(CHECK_DIR)/model.log
	$(call pass_line,$(CHECK_DIR)/model.log,^[0-9]+ passed$(comma) 0 failed$$)

# UNIT BENCHES
# Benches without the kit's cell models take the behavioural clock gate of tests/unit.
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_1P_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_2P_MODELS := $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UNIT_GATE := tests/unit/clock_gate.sv

# lane_compare_run DIR, SEEDS: builds the lane comparison bench from DIR/files.f and runs it once
# a seed, each run to its PASS line (flow/v2.mk, tests/unit/lane_compare_v3.mk)
define lane_compare_run
timeout $(BUILD_LIMIT) $(call sim_build,lane_compare_tb,$(1)/obj,$(1)/files.f)
for seed in $(2); do \
  log=$(1)/seed$$seed.log; \
  timeout $(RUN_LIMIT) $(1)/obj/lane_compare_tb +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 \
    > $$log 2>&1 || { tail -15 $$log; exit 1; }; \
  $(call pass_line,$$log,^PASS lane_compare) || exit 1; \
  grep '^PASS' $$log; \
done
endef

# Every lint warning is on and fatal, an open port included, less the waivers in lint.vlt. The
# benches that build in their own scripts take the same file.
UNIT_LINT := -Wall $(abspath tests/unit/lint.vlt)
unit-ifft unit-zc unit-pdp-accum unit-lane unit-delay-line unit-twiddle unit-conj-mult v2-lane-compare: \
  SIM_LINT = $(UNIT_LINT)

IFFT_RTL := rtl/prach_pkg.sv rtl/gen/ifft_twiddle_rom.sv rtl/delay_line_flop.sv rtl/delay_line_sram.sv \
  rtl/ifft_delay.sv rtl/ifft_bf1.sv rtl/ifft_bf2.sv rtl/ifft_twiddle.sv rtl/ifft_1024.sv rtl/ihp/sram_2p_256x32.sv
ZC_RTL := rtl/prach_pkg.sv rtl/gen/zc_table.sv rtl/zc_gen.sv
PDP_RTL := rtl/prach_pkg.sv rtl/pdp_fifo.sv rtl/pdp_readout.sv rtl/pdp_accum.sv rtl/ihp/sram_sp_256x64.sv
LANE_RTL := $(sort $(IFFT_RTL) $(ZC_RTL) $(PDP_RTL)) rtl/conj_mult.sv rtl/reset_sync.sv rtl/prach_lane.sv

IFFT_FILES := $(UNIT_GATE) $(IFFT_RTL) $(SRAM_2P_MODELS) tests/unit/ifft_tb.sv
ZC_FILES := $(UNIT_GATE) $(ZC_RTL) tests/unit/zc_gen_tb.sv
PDP_FILES := $(UNIT_GATE) $(PDP_RTL) $(SRAM_1P_MODELS) tests/unit/pdp_accum_tb.sv
LANE_FILES := rtl/prach_pkg.sv $(UNIT_GATE) $(filter-out rtl/prach_pkg.sv,$(LANE_RTL)) $(SRAM_1P_MODELS) $(SRAM_2P_MODELS) \
  tests/unit/prach_lane_tb.sv
DELAY_LINE_FILES := $(UNIT_GATE) rtl/delay_line_flop.sv tests/unit/delay_line_tb.sv
TWIDDLE_FILES := $(UNIT_GATE) rtl/gen/ifft_twiddle_rom.sv rtl/ifft_twiddle.sv tests/unit/twiddle_tb.sv
CONJ_MULT_FILES := $(UNIT_GATE) rtl/conj_mult.sv tests/unit/conj_mult_tb.sv

unit: unit-picker unit-cfg-link unit-spec-path unit-ifft unit-zc unit-pdp-accum unit-lane unit-delay-line unit-twiddle \
  unit-conj-mult

unit-picker: tests/unit/run_picker.sh tests/unit/peak_picker_tb.sv tests/unit/picker_bench.svh
	mkdir -p $(UNIT_DIR)
	timeout $(BUILD_LIMIT) sh tests/unit/run_picker.sh $(UNIT_DIR)/picker > $(UNIT_DIR)/picker.log 2>&1 || (cat $(UNIT_DIR)/picker.log; exit 1)

unit-cfg-link: tests/unit/run_cfg_link.sh
	mkdir -p $(UNIT_DIR)
	timeout $(BUILD_LIMIT) sh tests/unit/run_cfg_link.sh $(UNIT_DIR)/cfg_link > $(UNIT_DIR)/cfg_link.log 2>&1 || (cat $(UNIT_DIR)/cfg_link.log; exit 1)

unit-spec-path: tests/unit/run_spec_path.sh
	mkdir -p $(UNIT_DIR)
	timeout $(BUILD_LIMIT) sh tests/unit/run_spec_path.sh $(UNIT_DIR)/spec_path > $(UNIT_DIR)/spec_path.log 2>&1 || (cat $(UNIT_DIR)/spec_path.log; exit 1)

# The IFFT's inputs and outputs are generated afresh and must equal the committed case.
# The picker and the spectrum path as releases 1.1 to 2.0 changed them (in release 2.0's patched
# copy, flow/v2.mk). A port that the bench leaves open fails the build.
.PHONY: unit-picker-v2 unit-spec-path-v2

unit-picker-v2: tests/unit/run_picker_v2.sh tests/unit/peak_picker_v2_tb.sv tests/unit/picker_bench.svh \
  tests/unit/picker_cases_v2.py
	mkdir -p $(UNIT_DIR)
	timeout $(BUILD_LIMIT) sh tests/unit/run_picker_v2.sh $(UNIT_DIR)/picker_v2 > $(UNIT_DIR)/picker_v2.log 2>&1 \
	  || (cat $(UNIT_DIR)/picker_v2.log; exit 1)

unit-spec-path-v2: tests/unit/run_spec_path_v2.sh tests/unit/spec_path_v2_tb.sv
	mkdir -p $(UNIT_DIR)
	timeout $(BUILD_LIMIT) sh tests/unit/run_spec_path_v2.sh $(UNIT_DIR)/spec_path_v2 > $(UNIT_DIR)/spec_path_v2.log 2>&1 \
	  || (cat $(UNIT_DIR)/spec_path_v2.log; exit 1)

unit-ifft: $(IFFT_FILES) tests/unit/ifft_check.py tests/unit/stall_pattern.svh
	mkdir -p $(UNIT_DIR)/ifft
	timeout $(RUN_LIMIT) python3 tests/unit/ifft_check.py --out $(UNIT_DIR)/ifft/case > $(UNIT_DIR)/ifft/check.log 2>&1 \
	  || (cat $(UNIT_DIR)/ifft/check.log; exit 1)
	cmp $(UNIT_DIR)/ifft/case/input.hex tests/cases/ifft/input.hex
	cmp $(UNIT_DIR)/ifft/case/expect.hex tests/cases/ifft/expect.hex
	printf '%s\n' +incdir+$(abspath tests/unit) $(abspath $(IFFT_FILES)) > $(UNIT_DIR)/ifft/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,ifft_tb,$(UNIT_DIR)/ifft/obj,$(UNIT_DIR)/ifft/files.f)
	for seed in 1 2 3; do \
	  log=$(UNIT_DIR)/ifft/seed$$seed.log; \
	  timeout $(RUN_LIMIT) $(UNIT_DIR)/ifft/obj/ifft_tb +cases=$(UNIT_DIR)/ifft/case +seed=$$seed > $$log 2>&1 \
	    || { tail -15 $$log; exit 1; }; \
	  $(call pass_line,$$log,^PASS ifft_tb) || exit 1; \
	done

# The define connects rst_n where the flop delay line declares it, so the bench builds on the
# line with or without a reset.
DELAY_LINE_DEFINES ?= $(if $(shell grep -E 'input[^;]*[^_[:alnum:]]rst_n[^_[:alnum:]]' rtl/delay_line_flop.sv),+define+DELAY_LINE_RESET)

unit-delay-line: $(DELAY_LINE_FILES)
	mkdir -p $(UNIT_DIR)/delay_line
	printf '%s\n' $(DELAY_LINE_DEFINES) $(abspath $(DELAY_LINE_FILES)) > $(UNIT_DIR)/delay_line/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,delay_line_tb,$(UNIT_DIR)/delay_line/obj,$(UNIT_DIR)/delay_line/files.f)
	for seed in 1 2 3; do \
	  log=$(UNIT_DIR)/delay_line/seed$$seed.log; \
	  timeout $(RUN_LIMIT) $(UNIT_DIR)/delay_line/obj/delay_line_tb +seed=$$seed > $$log 2>&1 || { tail -15 $$log; exit 1; }; \
	  $(call pass_line,$$log,^PASS delay_line_tb) || exit 1; \
	done

unit-twiddle: $(TWIDDLE_FILES) tests/unit/twiddle_check.py tests/unit/rounding_ties.py tests/unit/stall_pattern.svh
	mkdir -p $(UNIT_DIR)/twiddle
	timeout $(RUN_LIMIT) python3 tests/unit/twiddle_check.py --out $(UNIT_DIR)/twiddle/case > $(UNIT_DIR)/twiddle/check.log 2>&1 \
	  || (cat $(UNIT_DIR)/twiddle/check.log; exit 1)
	printf '%s\n' +incdir+$(abspath tests/unit) $(abspath $(TWIDDLE_FILES)) > $(UNIT_DIR)/twiddle/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,twiddle_tb,$(UNIT_DIR)/twiddle/obj,$(UNIT_DIR)/twiddle/files.f)
	for seed in 1 2 3; do \
	  log=$(UNIT_DIR)/twiddle/seed$$seed.log; \
	  timeout $(RUN_LIMIT) $(UNIT_DIR)/twiddle/obj/twiddle_tb +cases=$(UNIT_DIR)/twiddle/case +seed=$$seed > $$log 2>&1 \
	    || { tail -15 $$log; exit 1; }; \
	  $(call pass_line,$$log,^PASS twiddle_tb) || exit 1; \
	done

unit-conj-mult: $(CONJ_MULT_FILES) tests/unit/conj_mult_check.py tests/unit/rounding_ties.py tests/unit/stall_pattern.svh
	mkdir -p $(UNIT_DIR)/conj_mult
	timeout $(RUN_LIMIT) python3 tests/unit/conj_mult_check.py --out $(UNIT_DIR)/conj_mult/case > $(UNIT_DIR)/conj_mult/check.log 2>&1 \
	  || (cat $(UNIT_DIR)/conj_mult/check.log; exit 1)
	printf '%s\n' +incdir+$(abspath tests/unit) $(abspath $(CONJ_MULT_FILES)) > $(UNIT_DIR)/conj_mult/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,conj_mult_tb,$(UNIT_DIR)/conj_mult/obj,$(UNIT_DIR)/conj_mult/files.f)
	for seed in 1 2 3; do \
	  log=$(UNIT_DIR)/conj_mult/seed$$seed.log; \
	  timeout $(RUN_LIMIT) $(UNIT_DIR)/conj_mult/obj/conj_mult_tb +cases=$(UNIT_DIR)/conj_mult/case +seed=$$seed > $$log 2>&1 \
	    || { tail -15 $$log; exit 1; }; \
	  $(call pass_line,$$log,^PASS conj_mult_tb) || exit 1; \
	done

unit-zc: $(ZC_FILES) tests/unit/zc_check.py
	mkdir -p $(UNIT_DIR)/zc
	timeout $(RUN_LIMIT) python3 tests/unit/zc_check.py $(UNIT_DIR)/zc/expect.hex > $(UNIT_DIR)/zc/check.log 2>&1 \
	  || (cat $(UNIT_DIR)/zc/check.log; exit 1)
	printf '%s\n' $(abspath $(ZC_FILES)) > $(UNIT_DIR)/zc/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,zc_gen_tb,$(UNIT_DIR)/zc/obj,$(UNIT_DIR)/zc/files.f)
	timeout $(RUN_LIMIT) $(UNIT_DIR)/zc/obj/zc_gen_tb +expect=$(UNIT_DIR)/zc/expect.hex > $(UNIT_DIR)/zc/run.log 2>&1 \
	  || (tail -15 $(UNIT_DIR)/zc/run.log; exit 1)
	$(call pass_line,$(UNIT_DIR)/zc/run.log,^PASS zc_gen)

unit-pdp-accum: $(PDP_FILES)
	mkdir -p $(UNIT_DIR)/pdp_accum
	printf '%s\n' $(abspath $(PDP_FILES)) > $(UNIT_DIR)/pdp_accum/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,pdp_accum_tb,$(UNIT_DIR)/pdp_accum/obj,$(UNIT_DIR)/pdp_accum/files.f)
	for mode in plain stress; do \
	  log=$(UNIT_DIR)/pdp_accum/$$mode.log; \
	  timeout $(RUN_LIMIT) $(UNIT_DIR)/pdp_accum/obj/pdp_accum_tb +$$mode > $$log 2>&1 || { tail -15 $$log; exit 1; }; \
	  $(call pass_line,$$log,^PASS pdp_accum) || exit 1; \
	done

unit-lane: $(LANE_FILES) tests/unit/lane_check.py
	mkdir -p $(UNIT_DIR)/lane
	timeout $(RUN_LIMIT) python3 tests/unit/lane_check.py $(UNIT_DIR)/lane/stim.hex $(UNIT_DIR)/lane/expect.hex \
	  > $(UNIT_DIR)/lane/check.log 2>&1 || (cat $(UNIT_DIR)/lane/check.log; exit 1)
	printf '%s\n' $(abspath $(LANE_FILES)) > $(UNIT_DIR)/lane/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,prach_lane_tb,$(UNIT_DIR)/lane/obj,$(UNIT_DIR)/lane/files.f)
	for mode in plain stress; do \
	  log=$(UNIT_DIR)/lane/$$mode.log; \
	  timeout $(RUN_LIMIT) $(UNIT_DIR)/lane/obj/prach_lane_tb +stim=$(UNIT_DIR)/lane/stim.hex \
	    +expect=$(UNIT_DIR)/lane/expect.hex +$$mode > $$log 2>&1 || { tail -15 $$log; exit 1; }; \
	  $(call pass_line,$$log,^PASS prach_lane) || exit 1; \
	done

# TESTBENCH
# The ten runs of the design description, then the two reset-transfer sweeps.
BENCH_TESTS := workload eightroot backpressure framing config doppler gaps core_reset ring_reset both_reset \
  transfer_core transfer_ring
BENCH_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_2P_MODELS) $(SRAM_1P_MODELS) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/shorebird_prach.json"))["files"]))' 2>/dev/null)

bench: $(addprefix $(BENCH_DIR)/,$(addsuffix .pass,$(BENCH_TESTS)))
	@for test in $(BENCH_TESTS); do printf '%-14s ' $$test; grep -h '^FIGURE' $(BENCH_DIR)/$$test.log | tr '\n' ' '; echo; done

$(BENCH_DIR)/prach_tb: designs/shorebird_prach.json $(BENCH_FILES) tb/prach_tb.sv tb/prach_port_checks.sv $(BENCH_MODELS)
	@test -n "$(BENCH_FILES)" || (echo "no RTL files in designs/shorebird_prach.json"; exit 1)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(abspath $(BENCH_FILES) $(BENCH_MODELS) tb/prach_port_checks.sv tb/prach_tb.sv) > $(BENCH_DIR)/files.f
	timeout $(BUILD_LIMIT) $(call sim_build,prach_tb,$(BENCH_DIR)/obj,$(BENCH_DIR)/files.f)
	cp $(BENCH_DIR)/obj/prach_tb $@

# A run passes when its last BENCH line is BENCH PASS.
$(BENCH_DIR)/%.pass: $(BENCH_DIR)/prach_tb $(wildcard tests/cases/*/stim.hex tests/cases/*/expect.hex)
	rm -f $@
	timeout $(RUN_LIMIT) $(BENCH_DIR)/prach_tb +test=$* +period_ns=6.51 > $(BENCH_DIR)/$*.log 2>&1 \
	  || (grep -E '^(ERROR|BENCH)' $(BENCH_DIR)/$*.log | head; tail -3 $(BENCH_DIR)/$*.log; echo "bench run $* failed"; exit 1)
	test "$$(grep '^BENCH' $(BENCH_DIR)/$*.log | tail -1)" = "BENCH PASS" \
	  || (grep -E '^(ERROR|BENCH)' $(BENCH_DIR)/$*.log | head; echo "bench run $* failed"; exit 1)
	touch $@

# SIGN-OFF
# Every release's layouts (release 1.0's levels and the ECOs of releases 1.1 and 1.2, both levels
# of release 2.0 beside both levels of releases 3.0 and 3.1), the DEF checksums of releases 1.0
# to 3.0 against their record, then the whole run of release 3.1's lane, which the top's run
# reads. The top's whole run, the lane's run under the release bars and the own layout checks on
# release 3.1's layouts then run side by side. Outside CI: the top's deck runs take over half an
# hour.
.PHONY: signoff-layouts-1 signoff-layouts-2 signoff-layouts-3 layout-md5

signoff-layouts-1:
	$(MAKE) -j1 layout eco eco2

signoff-layouts-2:
	$(MAKE) -j1 v2 v2-design

signoff-layouts-3:
	$(MAKE) -j1 v3 v3-design v31 v31-design

# The final DEFs of releases 1.0 to 3.0, as recorded in runs/layout_md5.txt.
layout-md5:
	cd $(BUILD) && md5sum --check --strict $(abspath runs/layout_md5.txt)

signoff:
	$(MAKE) -j3 signoff-layouts-1 signoff-layouts-2 signoff-layouts-3
	$(MAKE) layout-md5
	mkdir -p $(BUILD)/checks
	status=0; \
	signoff run signoff/prach_lane_v31.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/shorebird_prach_v31.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/checks/signoff_top.log 2>&1 & top=$$!; \
	signoff run signoff/prach_lane_v31.toml --release -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_release/prach_lane_v31 \
	  || status=1; \
	$(MAKE) -k layout-checks-v31 || status=1; \
	wait $$top || status=1; \
	cat $(BUILD)/checks/signoff_top.log; \
	exit $$status

# SIGN-OFF SUBSETS
# The two levels run one after the other, each into a folder of its own so that the report of a
# whole run stays where it is. Both levels run even when the first one fails.
LEVELS := prach_lane shorebird_prach
ECO_LEVEL := shorebird_prach_eco2

signoff-quick:
	status=0; \
	for level in $(LEVELS); do \
	  timeout $(SIGNOFF_LIMIT) signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/quick/$$level || status=1; \
	done; \
	exit $$status

# Constraints and taps on each level's placed layout.
early:
	status=0; \
	for level in $(LEVELS); do \
	  if [ ! -f $(BUILD)/$$level/place.def ]; then echo "$(BUILD)/$$level/place.def not found"; status=1; continue; fi; \
	  timeout $(SIGNOFF_LIMIT) signoff run signoff/$$level.toml --early $(BUILD)/$$level/place.def -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/early/$$level || status=1; \
	done; \
	exit $$status

# ROUTED LAYOUT
# Unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies,
# unrouted nets, router violations and negative slack, each failing unless signoff/pending
# lists it. The deck, power and function checks are left to the whole run.
LAYOUT_CHECKS := placement,macros,grid,routing,antenna,constrained,sdc,exceptions,slack

layout-check:
	status=0; \
	for level in $(LEVELS); do \
	  timeout $(SIGNOFF_LIMIT) signoff run signoff/$$level.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/layout_check/$$level || status=1; \
	done; \
	exit $$status

# SKY130 REFERENCE AND UNKNOWN OUTPUTS
sky130-bench: $(SKY130_DIR)/shorebird_prach/synth.v
	GATE_SIM="$(GATE_SIM)" tests/sky130/run_netlist_bench.sh $< $(abspath $(BUILD))/sky130_bench

sky130-map: $(SKY130_DIR)/shorebird_prach/synth.v $(SKY130_DIR)/prach_lane/synth.v $(TOP_DIR)/synth.v $(LANE_DIR)/synth.v
	python3 tests/sky130/instance_map.py --ihp-top $(TOP_DIR)/synth.v --ihp-lane $(LANE_DIR)/synth.v \
	  --sky130-top $(SKY130_DIR)/shorebird_prach/synth.v --sky130-lane $(SKY130_DIR)/prach_lane/synth.v

xcheck:
	XCHECK_SIM="$(XCHECK_SIM)" bash tests/xcheck/run_xcheck.sh $(abspath $(BUILD))/xcheck

# FLOORPLAN AND SCAN TARGETS
# The outlines are sized for the routed cells at 66%, so the check reads the routed layouts;
# FLOORPLAN_STAGE=place judges a placement.
FLOORPLAN_STAGE ?= final
floorplan-check: tests/check_floorplan.py
	mkdir -p $(CHECK_DIR)
	status=0; \
	for level in $(LEVELS); do \
	  log=$(CHECK_DIR)/floorplan_$$level.log; \
	  timeout $(RUN_LIMIT) python3 tests/check_floorplan.py $$level $(BUILD)/$$level/$(FLOORPLAN_STAGE).def \
	    --lane-lef $(BUILD)/prach_lane/views/prach_lane.lef > $$log 2>&1 || status=1; \
	  cat $$log; \
	done; \
	exit $$status

# MISSES OF RELEASE 3.0
# Release 3.1's new checks on release 3.0's RTL, which must fail them as release 3.1's repair
# expects: the status copy's load rises in a core reset in each of the 18 runs, and each of the
# 16 update runs reports occasion 1 with the later configuration's sequence number.
.PHONY: misses-v3

misses-v3:
	mkdir -p $(CHECK_DIR)
	if $(MAKE) -k status-reset-v3 > $(CHECK_DIR)/misses_status_reset.log 2>&1; then \
	  echo "status-reset-v3 passed on release 3.0's RTL"; exit 1; fi
	test $$(grep -c '^  STATUS_RESET FAIL: load rose' $(CHECK_DIR)/misses_status_reset.log) -eq 18 \
	  || (tail -20 $(CHECK_DIR)/misses_status_reset.log; echo "status-reset-v3 did not fail in all 18 runs on the load"; exit 1)
	if $(MAKE) -k update-bench-v3 > $(CHECK_DIR)/misses_update.log 2>&1; then \
	  echo "update-bench-v3 passed on release 3.0's RTL"; exit 1; fi
	test $$(grep -c '^update run .* failed' $(CHECK_DIR)/misses_update.log) -eq 16 \
	  && test $$(grep -c 'end of occasion 1 group 0 seq 2 ' $(CHECK_DIR)/misses_update.log) -ge 16 \
	  || (tail -20 $(CHECK_DIR)/misses_update.log; echo "update-bench-v3 did not fail in all 16 runs on occasion 1"; exit 1)
	@echo "release 3.0 fails status-reset in 18 of 18 runs and update-bench in 16 of 16"

# CONTINUOUS INTEGRATION
# The checks and the layout run side by side, each as a sequence that goes on after a failed
# step, so that one run shows every failure. Each step's log and time are kept in CHECK_DIR.
CI_MAKEFILE ?= $(firstword $(MAKEFILE_LIST))
# CI builds release 3.1 alone, with the copies of releases 2.0 and 3.0 for the lane's benches and
# comparisons and for the new checks' misses on release 3.0. Releases 1.0 to 3.0 are rebuilt by
# make signoff.
CI_CHECKS := model-check unit v3-unit v31-unit v31-bench hold8-v31 status-age-v31 status-stable-v31 \
  status-reset-v31 update-cases-v31 update-bench-v31 misses-v3 signoff-quick-v31
CI_LAYOUT := v31 floorplan-check-v31 early-v31 layout-check-v31 equivalence-v31

# ci_sequence STEPS
ci_sequence = for step in $(1); do \
    start=$$(date +%s); \
    if $(MAKE) -k --no-print-directory -f $(CI_MAKEFILE) $$step > $(CHECK_DIR)/ci_$$step.log 2>&1; then \
      result=pass; else result=FAIL; fi; \
    printf '%-16s %-5s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CHECK_DIR)/ci_times.txt; \
  done

# The patched copies are made once, before the two sequences that read them.
ci:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/ci_times.txt $(CHECK_DIR)/ci_*.log
	@$(MAKE) --no-print-directory v2-tree v3-tree v31-tree v31-design > $(CHECK_DIR)/ci_tree.log 2>&1 || (tail -20 $(CHECK_DIR)/ci_tree.log; exit 1)
	@start=$$(date +%s); \
	( $(call ci_sequence,$(CI_CHECKS)) ) & checks=$$!; \
	( $(call ci_sequence,$(CI_LAYOUT)) ) & layout=$$!; \
	wait $$checks; wait $$layout; \
	for step in $(CI_CHECKS) $(CI_LAYOUT); do \
	  echo "=== $$step"; \
	  if grep -q "^$$step .* pass " $(CHECK_DIR)/ci_times.txt; then tail -8 $(CHECK_DIR)/ci_$$step.log; \
	  else tail -60 $(CHECK_DIR)/ci_$$step.log; fi; \
	done; \
	echo "=== times (wall clock $$(( $$(date +%s) - start )) s)"; \
	cat $(CHECK_DIR)/ci_times.txt; \
	passed=$$(grep -c ' pass ' $(CHECK_DIR)/ci_times.txt); \
	failed=$$(( $(words $(CI_CHECKS) $(CI_LAYOUT)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
