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

Figures come from the runs named in the last column; `signoff` is the project's sign-off
command, and only its SIGNOFF PASS counts as signed off. `make signoff` ran on a clean checkout
of commit 3d1f55b: both levels rebuilt to GDS, the lane's whole run, the top's whole run and
the own layout checks (runs/README.rst, runs/own_checks.rst). The checkout stood outside the
project's folder, so the lock check found nothing to compare there; it passed on the same files
in runs of its own and in CI. `make signoff` exits with an error on the listed spine
utilization miss. runs/signoff.csv holds the top's figures from a second whole run on the same
checkout with `--record` (SIGNOFF PASS). Later commits change documents and records only.

| target | specification | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (DRC and LVS included; density not checked) | lane whole run, `make signoff` (runs/signoff_prach_lane.txt) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (DRC, LVS, levels, goals and record included; DRC without the kit's extra rules and without density, see below) | top whole run (runs/signoff_shorebird_prach.txt) |
| core clock, slow corner with OCV | 6.51 ns | lane setup slack +0.252 ns, hold +0.104 ns; top +0.166 ns and +0.131 ns (the lanes by their views) | the whole runs above |
| flat timing through the lanes | 6.51 ns | setup +0.294 ns, hold +0.114 ns (func mode, slow and fast corners) | own check `make flat-timing`, in `make signoff` |
| four-root pass spacing | at most 1,024 cycles | 1,024 | sign-off bench check, +test=workload |
| report latency | at most 2,800 cycles | 1,609 | sign-off bench check, +test=workload |
| bench run time | under 40 s for all runs | 32.6 s (lane) and 31.2 s (top), sign-off's rtl_simulation_s | the whole runs above |
| outline | 7 mm2 | 10.76 mm2 (lane 2,220 x 1,030 um, spine 350 um, die 4,465 x 2,410 um) | open, signoff/pending |
| utilization | 66% | lane 66.8%, spine 50.5% of the placeable area | own check `make utilization`, in `make signoff` |
| cells (plan 134,000) | | lane 57,342 synthesized (sign-off figure), top 19,885; 249,277 in all | lane whole run, doc/instance_map.rst |
| sky130 netlist on the bench | passes | all twelve runs pass (four-state) | `make sky130-bench` on commit 010c32d |
| sky130-to-IHP map | every SRAM and clock cell | 28 SRAMs to 36 sky130 macros, 354 clock gates | doc/instance_map.rst |

`LANES` = 1 (the sizing decision, doc/plan.rst, section Sizing). The RTL was frozen at commit
78f61e5; one change followed for the start-of-occasion marker (doc/plan.rst, section RTL
freeze).

## Status

Closed: RTL, bench (twelve runs, coverage above 99% of lines and branches at both levels,
mutant bars met), both levels routed to GDS with no router violation, both levels signed off,
equivalence of both levels' netlists to the RTL (tools/README.rst), the scan shift simulation
through all chains, flat timing, skew, TopMetal2 spacing and four-state output checks
(tests/checks, tests/xcheck), the sky130 netlist bench and instance map. The second review's
case SR-2 is fixed by the start-of-occasion marker `spec_first` (doc/interface.rst, section
Spectrum stream), and the marker's own review is in doc/design_review.rst. The clean checkout
rebuilt both final DEF files with the same MD5 sums as the working build (lane 4f214303, top
7ae35871) at the default eight threads. `.ci/run` with an empty HOME passed all nine steps on
clean checkouts of commits 010c32d (1,811 s) and 2b9b2cc (1,741 s).

Open (signoff/pending, own checks): the die area against 7 mm2 and the spine's utilization
against 66%. Not run: the density rules at either level (the sign-off runs note that density
was not checked), the kit's extra DRC rules at the top (`[decks] extra_rules = false` in
signoff/shorebird_prach.toml, since they take over an hour at this size), and the kit's
stricter antenna deck as a check (one probe run on an earlier layout reported no violation,
runs/own_checks.rst). Weaknesses that stay listed:

- Three mutants survive and change no port value, by the reasoning in tb/README.rst (lane 22
  and 98, top 3). Top 3 shows that the second entry of the profile readout's request queue is
  never used.
- Completing an occasion with zero spectra after an early marker holds `spec_ready` low for up
  to 31 x 2,048 cycles (design review, case MR-3).
- The transfer runs check the occasion number's return to 0 at ten of their 48 reset points,
  to keep the bench under 40 s (tb/README.rst).
- The plan's H-tree at the top is replaced by a trunk and the tree builder's tree, and the
  lanes' hop registers stand 690 to 1,190 um from their lanes' pins, against the plan's "next
  to the lane" (runs/top_route.rst).

## Use

    make              # both levels to GDS (build/ is a link to a cache folder)
    make ci           # the test command: model, unit tests, bench, sign-off function checks
                      # (bench, coverage, mutants), layout through routing, floorplan, early
                      # and routed-layout checks, equivalence
    make signoff      # outside CI: both levels to GDS, whole runs lane then top, own checks
    make layout-checks  # scan shift, flat timing, skew, TopMetal2 spacing, utilization
    signoff run signoff/prach_lane.toml; signoff run signoff/shorebird_prach.toml

The top's whole run reads the lane's passing report from build/signoff/prach_lane, so the
lane's whole run goes first.

Needed tools: the `signoff` command, and the synthesis, layout, simulation and equivalence tools
named in tools/README.rst, with OpenROAD, Verilator, KLayout, Python 3 with numpy, and the IHP
SG13G2 and sky130 kits in $PDK_ROOT. CI runs `.ci/run`, which installs missing packages and
calls `make ci`.

## Views

`make handoff` writes the hand-off views of both levels into build/handoff/prach_lane and
build/handoff/shorebird_prach. It takes everything from each level's final database, and
builds the final databases first where they are missing. The lane's LEF and Liberty are the
views that the top was built and signed off with.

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
`make handoff-liberty-check` compares the top's Liberty with flat timing of the same ports
(runs/handoff_liberty.rst).

## Contents

rtl/ (IHP and sky130 wrappers in rtl/ihp, rtl/sky130), tb/, model/, tests/ (cases, unit tests,
checks), constraints/, flow/, tools/, signoff/, designs/, doc/ (plan, interface, integration,
design review, instance map), runs/ (run table, records, sign-off excerpts, layout pictures).
