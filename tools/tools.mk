# SYNTHESIS, LAYOUT AND PICTURES
# Every step that names a tool takes its command from here.
THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -exit -no_splash -threads $(THREADS)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
GDS_MERGE = klayout -zz -r
# shrink_png FILE: 1,000 pixels across and 24 colours keep a layout picture under 300 kB
shrink_png = convert $(1) -resize 1000x -colors 24 $(1)
PNR_HOOKS = tools/pnr_hooks.tcl

# synth_run TOP KIT FILELIST SDC NETLIST [BLACKBOXES]
synth_run = $(SYNTH) --run-record $(dir $(5))synth.record.json $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) $(THREADS) $(6) \
  > $(dir $(5))synth.log 2>&1 || (tail -20 $(dir $(5))synth.log; exit 1)

# pnr_run SCRIPT LOG
pnr_run = $(PNR) -log $(2) $(1) > $(2).out 2>&1 || (tail -20 $(2).out; exit 1)

# STATIC TIMING
# Flat netlists and timing models, outside the layout sessions.
STA = sta -no_splash -exit

# SIMULATION
# The testbench and the unit benches build with Verilator, as sign-off runs them.
SIM_THREADS ?= 4
# A target sets SIM_LINT of its own to turn the lint warnings on, which are then fatal.
SIM_LINT = -Wno-fatal -Wno-lint -Wno-style
SIM_BUILD = verilator --binary --timing --assert $(SIM_LINT) -Wno-SPECIFYIGN \
  --timescale 1ns/1ps -DFUNCTIONAL -j $(SIM_THREADS)

# sim_build TOP OBJDIR FILELIST: writes OBJDIR/TOP, and its log beside OBJDIR
sim_build = $(SIM_BUILD) --top-module $(1) --Mdir $(2) -o $(1) -f $(3) > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)

# Four-state gate-level and RTL runs: the sky130 netlist bench and the unknown-output check.
# Kit memory models report false hold violations on zero-delay netlists, hence -nospecify.
GATE_SIM = poppy sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1
XCHECK_SIM = poppy sim --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2

# The equivalence check's targets.
include tools/eqcheck/eqcheck.mk
