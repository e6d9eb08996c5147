# Shorebird-PRACH

Shorebird-PRACH is the NR non-terrestrial PRACH preamble detector of the uplink baseband. For
each random-access occasion it takes the received preamble spectrum (839 Zadoff-Chu bins on a
64-bit valid/ready stream), correlates it against four or eight roots in four hardened lanes
(root generator, conjugate multiply, 1,024-point IFFT, profile accumulation), picks peaks per
cyclic-shift window across each conjugate root pair, and reports every user with its delay and
Doppler. It is built on IHP SG13G2 at 153.6 MHz, as one top level (`shorebird_prach`) and one
partition (`prach_lane`) placed four times, with 28 SRAMs. sky130 is a synthesized reference.
Release 1.1 is a functional ECO on release 1.0's top (section Release 1.1).

![routed top, release 1.1 (ECO)](runs/eco_final.png)

## Targets and results

Figures come from the runs named in the last column. `signoff` is the project's sign-off
command, and only its SIGNOFF PASS counts as signed off. The release 1.1 runs are those of
`make signoff` on a clean checkout of commit 025d802 and the runs after it (runs/release_1_1.rst);
later commits change the hand-off's lane settings, comments and headers of five scripts
(outputs unchanged), documents and records. The top is release 1.1's ECO
(`shorebird_prach_eco`); release 1.0's top figures are in the section Release 1.0.

| target | specification | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC and LVS included; density not checked) | lane whole run, `make signoff` (runs/signoff_prach_lane.txt) |
| top sign-off (ECO) | SIGNOFF PASS | SIGNOFF OPEN: 30 checks pass (DRC, LVS, electrical, frozen, equivalence with the resynthesized netlist, levels included; DRC without the kit's extra rules and density), and the die-area goal is open | ECO whole run, `make signoff` (runs/signoff_shorebird_prach_eco.txt) |
| die area | at most 7 mm2 | 9.39 mm2: die 3,945 x 2,380 um, lanes 1,960 x 1,030 um, spine 320 um | open, signoff/pending; goal die_area_um2 |
| core clock, slow corner with OCV | 6.51 ns | lane setup slack +0.097 ns, hold +0.044 ns; top +0.238 ns and +0.120 ns (the lanes by their views) | the whole runs above |
| flat timing through the lanes | 6.51 ns | setup +0.011 ns, hold +0.045 ns (func mode, slow and fast corners); the worst setup path lies inside the lanes (IFFT stage 0, `out_re[12]`) on the lane's flow extraction with the LEF's via resistance, where the lane's sign-off reads +0.097 ns; lane boundary paths setup +1.083 ns, hold +0.356 ns | own check `make layout-checks-eco`, in `make signoff` |
| utilization | 66% | lane 66.9%, spine 65.0% of the placeable area (ECO) | own check, in `make signoff` |
| spec_ready hold after an early marker | one spectrum's time: 1,040 cycles (4-root), 3,088 (8-root) | 1,028 and 3,078 cycles (release 1.0: 31,748 and 63,500 with 31 spectra missing) | ECO whole run, bench figures of the framing run |
| cells added by the ECO | at most 500 (the ECO's goal) | 425 added, 100 removed, none moved or resized | ECO whole run, frozen check |
| four-root pass spacing | at most 1,024 cycles | 1,024 | sign-off bench check, +test=workload |
| report latency | at most 2,800 cycles | 1,609 | sign-off bench check, +test=workload |
| bench run time | under 40 s for all runs | 21.7 s (lane) and 31.4 s (ECO top) | the whole runs, sign-off's rtl_simulation_s |
| power | | 433.4 mW for the block, each lane 102.9 mW | the whole runs above |
| cells (plan 134,000) | | lane 46,025 synthesized, top 19,881 (release 1.0) and 19,994 (patched RTL); 204,094 in all | runs/area_breakdown.rst; the ECO whole run's synth_cells (runs/signoff.csv) |
| sky130 netlist on the bench | passes | all twelve runs of the patched bench pass (four-state) | `make eco-sky130` |
| sky130-to-IHP map | every SRAM and clock cell | 28 SRAMs to 36 sky130 macros, 354 clock gates | doc/instance_map.rst and, for release 1.1, eco/instance_map.patch |

`LANES` = 1 (the sizing decision, doc/plan.rst, section Sizing). The RTL is frozen at commit
bcf7ee0 (doc/plan.rst, section RTL freeze) and locked as released in 1.0; release 1.1 changes it
only through eco/.

## Release 1.1

Release 1.1 is a functional ECO on the released top. An early `spec_first` at beat 0 now ends
the open occasion with one all-zero spectrum in place of the missing ones, so `spec_ready` is
held for at most one spectrum's time instead of up to 31 x 2,048 cycles (interface document,
section on framing; design review, MR-3). Reports stay those of release 1.0, and R7 counts one
zero spectrum per early end.

- The RTL and test changes are patches in eco/ (`rtl.patch`, `bench.patch`,
  `instance_map.patch`), which make applies to a copy of the tree in build/eco/tree. The RTL,
  scripts and layouts of release 1.0 are unchanged, and `make` still rebuilds them with the
  recorded DEF checksums (runs/release_1_1.rst).
- `make eco` synthesizes the patched RTL, copies the 124 changed endpoints' cones (375 gates, 27
  registers) into the released top's final database, removes 100 cells left without a load,
  places only new cells with the others locked, routes the changed nets, and repairs on
  extraction with the technology LEF's via resistance (flow/lib/run_eco.tcl, runs/eco_short_occasion.rst).
  The lanes did not change.
- The ECO's sign-off configuration (signoff/shorebird_prach_eco.toml) includes the locked
  limits, points at the patched design and the resynthesized netlist, and freezes ports, pins,
  pin order, outline, placement, clock tree and TopMetal2 against the released top. Its
  exceptions are the 27 new registers (new clock sinks) and the 100 removed cells, written by
  flow/lib/eco_except.py.
- The lane's views and SPEF are now extracted with the technology LEF's via resistance
  (runs/lane_views_via_resistance.rst); the ECO's top is signed off and handed off with them.
  Release 1.0's top is rebuilt with the lane's first views, build/prach_lane/views.

Signed off: the lane, `prach_lane` (SIGNOFF PASS, 29 checks). The ECO's top passes every check
but the goals, where the die area stays open (SIGNOFF OPEN, 30 checks pass), so the block is not
signed off.

Open (signoff/pending): the die area, 9.39 mm2 against the specification's 7 mm2, at the top and
at the ECO, which keeps the outline; the lane's pin `bc_data[0]`, 0.1 um beyond the project's
400 um pin reach (own floorplan check); and the kit's extra DRC rules (below).

`make drc-extra` now runs the kit's extra DRC rules in ten parts to a verdict in 41 minutes:
on the ECO's top GDS, and on release 1.0's, one M2.c1 marker inside the kit's two-port SRAM
layout (`RM_IHPSG13_2P_ROWDEC6`) and nothing else, so the target fails (runs/drc_extra.rst).

Release 1.1 runs (runs/release_1_1.rst): `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of 025d802 rebuilt release 1.0's DEFs with their recorded checksums and the ECO's DEF
with the working build's, gave the lane SIGNOFF PASS and the ECO SIGNOFF OPEN, and passed the
own layout checks at both tops in 114 min. The top's whole run in it was stopped at its start so
that the ECO's ran first, and ran after it on the same checkout: SIGNOFF OPEN, 29 checks pass,
as in release 1.0. `.ci/run` with an empty HOME passed all eleven steps on clean checkouts of
7a3a22a (1,692 s) and d277353 (1,121 s). `make handoff handoff-liberty-check` (top's Liberty within 10 ps of flat
timing) and `make eco-sky130` (12 of 12 runs, map equal) passed on the working build.
`signoff run signoff/shorebird_prach_eco.toml --release` on the same clean checkout gave SIGNOFF
FAIL on the goals alone, since a release run counts the open die area as a failure (31 checks
pass, the record compared).

Not run: the density rules at either level (metal fill is left to the chip), the kit's stricter
antenna deck as a check, and release runs of the lane and the release 1.0 top at release 1.1
(their layouts are release 1.0's).

Weaknesses that stay listed:

- After an early end in 4-root mode, a pass already queued for the next spectrum runs as a zero
  frame of 1,024 cycles, which can delay the next occasion's reports by as much (design review,
  ER-1).
- An occasion's reports wait when the next occasion's first spectrum follows back to back and
  the source then pauses: the drain frames are sent only between occasions (design review,
  ER-4; release 1.0 has it too). No test in the bench covers it.
- The ECO's 27 new registers are not on the scan chains.
- Two mutants survive at the top (2 and 8) and two in the lane (22 and 98); they change no port
  value, by the reasoning in tb/README.rst.
- The transfer runs check the occasion number's return to 0 at ten of their 48 reset points,
  to keep the bench under 40 s (tb/README.rst).
- The lane's final stage swings by about 0.3 ns of setup between runs that differ only in the
  early repair margin (runs/area_recovery.rst) or in where its pin region starts (-0.198 ns,
  runs/README.rst), and the delay lines' taps are repaired for hold to 0.03 ns only
  (runs/scan_segments.rst).
- The lane's own flow still extracts with the platform's via resistance; its views from the
  LEF's values read the lane's flow setup slack at +0.010 ns, against sign-off's +0.097 ns.
- The top's configuration, status and profile hop registers stand up to 1,275 um from the lane
  pins; the port budget rests on flat timing, not on their place (runs/clock_boundary.rst).

## Release 1.0

Release 1.0 is the commit that records the release runs of commit 052eef8 in runs/release.rst.
Its RTL, constraints, flow and sign-off configuration are those of 052eef8. An earlier commit
that called itself release 1.0 (787c5df, layouts of 9b46655) is superseded: its top failed
electrical.

Signed off: the lane, `prach_lane` (SIGNOFF PASS, 29 checks). The top's whole run passes every
check but the goals, where the die area stays open, so its verdict is SIGNOFF OPEN and the block
is not signed off.

Open (signoff/pending): the die area, 9.39 mm2 against the specification's 7 mm2. The lanes
hold 0.92 mm2 of routed cells each and the spine 0.67 mm2, both at the 66% target; the area
recovery took the die from 10.76 mm2 and the outline needs about 41% less cell area in the lanes
to reach 7 mm2 (runs/area_recovery.rst, doc/plan.rst, section Outline budget). Also listed
there: the lane's pin `bc_data[0]` ends 0.1 um beyond the project's 400 um pin reach (own
floorplan check); a lane layout that moved it missed setup, so the signed-off lane stays.

Release runs (runs/release.rst), on one clean checkout of 052eef8: `make signoff` with
`SIGNOFF_FLAGS=--record` (both levels rebuilt with the working build's DEFs, lane PASS, top
OPEN, own layout checks pass), `make handoff handoff-liberty-check` (every view, Liberty within
13 ps of flat timing), `make sky130-bench sky130-map` (12 of 12 runs pass, map unchanged),
`make floorplan-check xcheck`, then `signoff run --release` at each level: the lane SIGNOFF
PASS (30 checks, the record compared), the top SIGNOFF FAIL on the goals alone, since a release
run counts the open die area as a failure (30 checks pass). `.ci/run` with an empty HOME passed
all nine steps on a clean checkout of commit ba366be in 1,646 s.

`make drc-extra` ran the kit's deck on the top's final GDS outside sign-off. Its 37 tables
finished: 8,704 `metal1_pin_Offgrid` markers, every one inside a kit SRAM's outline (the kit's
own SRAM layouts have Metal1 pin shapes off the 5 nm grid), and nothing else. The extra
rules themselves (the kit's `sg13g2_maximal` deck, one KLayout process of about 7 GB) had run for
4.3 hours without a result when this release was made; release 1.1's split run later found one
marker inside a kit SRAM on this GDS too (runs/drc_extra.rst).

Not run: the density rules at either level (metal fill is left to the chip), and the kit's
stricter antenna deck as a check (one probe on an earlier layout, runs/own_checks.rst).

Release 1.0's figures: the top's setup slack +0.252 ns and hold +0.121 ns, 433.2 mW for the
block; flat timing through the lanes +0.352 ns setup and +0.044 ns hold; utilization lane 66.9%
and spine 64.6% (runs/release.rst, runs/own_checks.rst). Its weaknesses carry over into release
1.1 (above), except the zero-spectrum stall after an early marker (MR-3), which release 1.1
removes, and the lane views' via resistance, which release 1.1's views take from the technology
LEF.

## Use

    make              # both levels of release 1.0 to GDS (build/ is a link to a cache folder)
    make eco          # release 1.1: the ECO on the top's final database, to GDS (build/eco)
    make ci           # the test command: model, unit tests, bench, the patched bench, sign-off
                      # function checks (bench, coverage, mutants), layout through routing,
                      # floorplan, early and routed-layout checks, equivalence of both levels
                      # and of the ECO against the patched RTL
    make signoff      # outside CI: both levels and the ECO to GDS, whole runs lane, top, ECO,
                      # own checks (SIGNOFF_FLAGS=--record or --release are passed on)
    make layout-checks  # scan shift, flat timing, skew, lane boundary, clock trees,
                        # TopMetal2 spacing, utilization
    make layout-checks-eco  # the same on the ECO's top, and the four-state run of the patched RTL
    make eco-bench eco-sky130  # the patched bench on the patched RTL, its sky130 netlist and map
    make handoff      # the hand-off views of the lane and the ECO's top (below)
    make area-breakdown # cell area by unit of both levels' synthesized netlists
    make sky130-bench sky130-map  # the sky130 reference netlist on the bench, and the instance map
    make drc-extra    # outside CI: the kit's extra DRC rules on a top GDS, in parts
                      # (DRC_EXTRA_GDS=build/eco/final.gds for the ECO's)

The top's and the ECO's whole runs read the lane's passing report from build/signoff/prach_lane,
so the lane's whole run goes first.

Needed tools: the `signoff` command, and the synthesis, layout, simulation and equivalence tools
named in tools/README.rst, with OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with numpy, and
the IHP SG13G2 and sky130 kits in $PDK_ROOT. CI runs `.ci/run`, which installs missing packages
and calls `make ci`.

## Views

`make handoff` writes the hand-off views of both levels into build/handoff/prach_lane and
build/handoff/shorebird_prach. The top's come from the ECO's final database (release 1.1) and
the lane's from its final database, with the lane's SPEF and Liberty extracted with the
technology LEF's via resistance; it builds the databases first where they are missing.
On the working build, with the ECO's DEF equal to that of the clean checkout, `make handoff
handoff-liberty-check` built every view of both levels, passed the GDS check, and compared the
top's Liberty with flat timing in 5 min 28 s (runs/release_1_1.rst).

| view | files | contents |
|---|---|---|
| layout | `LEVEL.gds` | the level's GDS, cells and SRAMs merged in, and the lane's layout placed four times at the top |
| abstract | `LEVEL.lef` | pins with their layers, obstructions per layer, supply pins |
| timing | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` | port setup and hold, clock to output, clock insertion delay and pin capacitance, functional mode |
| netlist | `LEVEL.v`, `LEVEL_pwr.v` | the final netlist, and a copy with supply connections for chip-level LVS |
| parasitics | `LEVEL_slow.spef`, `LEVEL_fast.spef` | the final extraction with capacitance scaled by 1.12 and 0.88, as sign-off scales it |
| constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | the committed SDC as evaluated in each mode on the final layout |

Each Liberty corner is written in a session of its own, from the SDC without its
`set_driving_cell` lines. `make handoff` also checks the top's GDS (tests/checks/handoff_gds.py).
`make handoff-liberty-check` compares the top's Liberty with flat timing of the same ports: on
the release 1.0 layouts every figure was within 13 ps (runs/handoff_liberty.rst); on the ECO's,
every figure within 10 ps (the latest output of `scan_out[0]` at the slow corner). doc/integration.rst
holds the integration notes.

## Contents

rtl/ (IHP and sky130 wrappers in rtl/ihp, rtl/sky130), tb/, model/, tests/ (cases, unit tests,
checks), constraints/, flow/, tools/, signoff/, designs/, doc/ (plan, interface, integration,
design review, instance map), runs/ (run table, records, sign-off excerpts, layout pictures).
