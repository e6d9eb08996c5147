# Shorebird-PRACH

Shorebird-PRACH is the NR non-terrestrial PRACH preamble detector of the uplink baseband. For
each random-access occasion it takes the received preamble spectrum (839 Zadoff-Chu bins on a
64-bit valid/ready stream), correlates it against four or eight roots in four hardened lanes
(root generator, conjugate multiply, 1,024-point IFFT, profile accumulation), picks peaks per
cyclic-shift window across each conjugate root pair, and reports every user with its delay and
Doppler. It is built on IHP SG13G2 at 153.6 MHz, as one top level (`shorebird_prach`) and one
partition (`prach_lane`) placed four times, with 28 SRAMs. sky130 is a synthesized reference.

![routed top](runs/top_final.png)

## Targets and results

Figures come from the runs named in the last column. `signoff` is the project's sign-off
command, and only its SIGNOFF PASS counts as signed off. The release runs are those of
`make signoff` on a clean checkout of commit 052eef8 and the runs after it on that checkout
(runs/release.rst); later commits change documents, records and checks only.

| target | specification | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC and LVS included; density not checked) | lane whole run, `make signoff` (runs/signoff_prach_lane.txt) |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass (DRC, LVS, electrical, levels included; DRC without the kit's extra rules and density), and the die-area goal is open | top whole run, `make signoff` (runs/signoff_shorebird_prach.txt) |
| die area | at most 7 mm2 | 9.39 mm2: die 3,945 x 2,380 um, lanes 1,960 x 1,030 um, spine 320 um | open, signoff/pending; top whole run, goal die_area_um2 |
| core clock, slow corner with OCV | 6.51 ns | lane setup slack +0.097 ns, hold +0.044 ns; top +0.252 ns and +0.121 ns (the lanes by their views) | the whole runs above |
| flat timing through the lanes | 6.51 ns | setup +0.352 ns, hold +0.044 ns (func mode, slow and fast corners); lane boundary paths setup +1.268 ns, hold +0.366 ns | own check `make flat-timing`, in `make signoff` |
| utilization | 66% | lane 66.9%, spine 64.6% of the placeable area | own check `make utilization`, in `make signoff` |
| four-root pass spacing | at most 1,024 cycles | 1,024 | sign-off bench check, +test=workload |
| report latency | at most 2,800 cycles | 1,609 | sign-off bench check, +test=workload |
| bench run time | under 40 s for all runs | 23.7 s (lane) and 30.1 s (top), sign-off's rtl_simulation_s | the release runs (runs/release.rst) |
| power | | 433.2 mW for the block, each lane 102.9 mW | the whole runs above |
| cells (plan 134,000) | | lane 46,025 synthesized, top 19,881; 203,981 in all | runs/area_breakdown.rst, doc/instance_map.rst |
| sky130 netlist on the bench | passes | all twelve runs pass (four-state) | `make sky130-bench` on the clean checkout of 052eef8 |
| sky130-to-IHP map | every SRAM and clock cell | 28 SRAMs to 36 sky130 macros, 354 clock gates | doc/instance_map.rst, `make sky130-map` on the same checkout |

`LANES` = 1 (the sizing decision, doc/plan.rst, section Sizing). The RTL is frozen at commit
bcf7ee0 (doc/plan.rst, section RTL freeze).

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
4.3 hours without a result when this release was made, so they give no verdict at the top;
they passed on the lane in its recorded whole run (runs/release.rst).

Not run: the density rules at either level (metal fill is left to the chip), and the kit's
stricter antenna deck as a check (one probe on an earlier layout, runs/own_checks.rst).

Weaknesses that stay listed:

- Four mutants survive and change no port value, by the reasoning in tb/README.rst (lane 22
  and 98, top 2 and 8). Top 2 shows that the second entry of the profile readout's request
  queue is never used.
- Completing an occasion with zero spectra after an early marker holds `spec_ready` low for up
  to 31 x 2,048 cycles (design review, case MR-3).
- The transfer runs check the occasion number's return to 0 at ten of their 48 reset points,
  to keep the bench under 40 s (tb/README.rst).
- The lane's final stage swings by about 0.3 ns of setup between runs that differ only in the
  early repair margin (runs/area_recovery.rst) or in where its pin region starts (-0.198 ns,
  runs/README.rst), and the delay lines' taps are repaired for hold to 0.03 ns only
  (runs/scan_segments.rst).
- The lane's flow extracts with the platform's via resistance of 2 ohms, a tenth of the
  technology LEF's, which sign-off uses; its flow reads less setup slack than sign-off
  (+0.052 against +0.097 ns), but its views and hand-off SPEF carry the lower via resistance.
  The top's final repair uses the LEF's values (runs/README.rst).
- The top's configuration, status and profile hop registers stand up to 1,275 um from the lane
  pins; the port budget rests on flat timing, not on their place (runs/clock_boundary.rst).

## Use

    make              # both levels to GDS (build/ is a link to a cache folder)
    make ci           # the test command: model, unit tests, bench, sign-off function checks
                      # (bench, coverage, mutants), layout through routing, floorplan, early
                      # and routed-layout checks, equivalence
    make signoff      # outside CI: both levels to GDS, whole runs lane then top, own checks
                      # (SIGNOFF_FLAGS=--record or --release are passed on)
    make layout-checks  # scan shift, flat timing, skew, lane boundary, clock trees,
                        # TopMetal2 spacing, utilization
    make handoff      # the hand-off views of both levels (below)
    make area-breakdown # cell area by unit of both levels' synthesized netlists
    make sky130-bench sky130-map  # the sky130 reference netlist on the bench, and the instance map
    make drc-extra    # outside CI: the kit's DRC with its extra rules on the top's GDS (over an hour)

The top's whole run reads the lane's passing report from build/signoff/prach_lane, so the
lane's whole run goes first.

Needed tools: the `signoff` command, and the synthesis, layout, simulation and equivalence tools
named in tools/README.rst, with OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with numpy, and
the IHP SG13G2 and sky130 kits in $PDK_ROOT. CI runs `.ci/run`, which installs missing packages
and calls `make ci`.

## Views

`make handoff` writes the hand-off views of both levels into build/handoff/prach_lane and
build/handoff/shorebird_prach. It takes everything from each level's final database, and
builds the final databases first where they are missing. The lane's LEF and Liberty are the
views that the top was built and signed off with. On the clean checkout of commit 052eef8,
`make handoff handoff-liberty-check` built every view of both levels, passed the GDS check, and
compared the top's Liberty with flat timing in 4 min 38 s.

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
the release layouts every figure was within 13 ps (runs/handoff_liberty.rst). doc/integration.rst
holds the integration notes.

## Contents

rtl/ (IHP and sky130 wrappers in rtl/ihp, rtl/sky130), tb/, model/, tests/ (cases, unit tests,
checks), constraints/, flow/, tools/, signoff/, designs/, doc/ (plan, interface, integration,
design review, instance map), runs/ (run table, records, sign-off excerpts, layout pictures).
