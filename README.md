# Shorebird-PRACH

Shorebird-PRACH is the NR non-terrestrial PRACH preamble detector of the uplink baseband. For
each random-access occasion it takes the received preamble spectrum (839 Zadoff-Chu bins on a
64-bit valid/ready stream), correlates it against four or eight roots in four hardened lanes
(root generator, conjugate multiply, 1,024-point IFFT, profile accumulation), picks peaks per
cyclic-shift window across each conjugate root pair, and reports every user with its delay and
Doppler. It is built on IHP SG13G2 at 153.6 MHz as one top level (`shorebird_prach`) and one
partition (`prach_lane`) placed four times, with 28 SRAMs. sky130 is a synthesized reference.
The current release, 2.0, keeps release 1.2's function and lays out both levels anew with a
lane that takes a quarter less power.

![routed top, release 2.0](runs/v2_final.png)

## Targets and results

The figures of release 2.0 come from one uninterrupted `make signoff` in a clean checkout of
commit 7336115 (runs/release_2_0.rst, section Runs), with `make handoff`, `make v2-sky130` and
the kit's extra DRC rules in the working build at the same layouts (DEF md5 lane d7a8962c, top
7dae1923). Later commits change checks, records, documents and this file, not the layouts. `signoff` is the project's sign-off
command, and only its SIGNOFF PASS counts as signed off.

| target | goal | measured (release 2.0) |
|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC with the kit's extra rules, LVS); also under the release bars (30 checks) |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass (DRC, LVS, electrical, clocks, levels, equivalence, gate-level bench, mutants included), the die-area goals are open |
| block power (sign-off's check, workload) | at most 390 mW (release 1.2: 433.7 mW) | 332.2 mW |
| lane power | at most 92 mW (release 1.2: 102.9 mW) | 77.5 mW |
| die area | at most 9.0 mm2 (release 2.0), 7 mm2 (specification) | 9.30 mm2 (3,915 x 2,375 um): open after three attempts |
| core clock, slow corner with OCV | 6.51 ns | lane setup +0.345 ns, hold +0.050 ns; top +0.200 ns and +0.079 ns (the lanes by their views) |
| flat timing through the lanes | 6.51 ns | setup +0.195 ns, hold +0.050 ns, func mode (own flat sessions) |
| utilization | 66% | lane 66.7%, spine 64.9% of the placeable area; lane and spine rows both 67.7% full (floorplan check) |
| report latency, last bin to report, four-root pass | at most 2,800 cycles | 1,640 with the source at full rate; 2,280 at most when the source pauses after the last beat |
| four-root pass spacing | 1,024 cycles | 1,023 |
| scan | full scan in every partition | 8 chains, scan shift simulation passes on both levels (1,332 and 5,646 cycles) |
| sky130 netlist on the bench | passes | twelve of twelve runs (four-state) |
| sky130-to-IHP map | every SRAM and clock cell | 28 SRAMs to 36 sky130 macros, 410 clock gates (doc/instance_map.rst and the patches in eco/) |

`LANES` = 1 (doc/plan.rst, section Sizing). The RTL of release 1.0 is frozen and locked;
releases 1.1, 1.2 and 2.0 change it only through the patches in eco/ (eco/README.rst).

## Signed off and open

Signed off: release 2.0's lane, `prach_lane`, also under the release bars. Release 2.0's top
passes every check but the goals, where the die area stays open, so the block is not signed off.
Open, from signoff/pending:

- die area, 9.30 mm2 against release 2.0's 9.0 mm2 and the specification's 7 mm2, after three
  attempts (three-multiplier products, clock clusters, the layout's hold padding): flops are
  over half of the lane's routed cells (runs/release_2_0.rst, section Area)
- the kit's extra DRC rules at the top, one M2.c1 marker inside the kit's two-port SRAM layout
  (runs/drc_extra.rst; release 2.0's GDS too)
- release 1.0 to 1.2's lane pin `bc_data[0]`, 0.1 um beyond the project's 400 um pin reach
  (release 2.0's lane passes)

Listed weaknesses, with their figures, are in runs/release_2_0.rst and runs/release_1_2.rst.
The main ones: an occasion whose final pass waits behind a frame owed to an earlier occasion can
see up to 4,702 cycles of report latency, which the interface document counts as contention
(design review, LR-2); the status copy is up to 347 ns old at a capture, not 240 ns as the
documents said (now corrected and checked by `status-age-v2`), after a ring reset its first copy
shows the counters from the reset's start, and near a core reset a capture could mix old and
cleared counters in silicon; and release 2.0's clock reaches the lane's registers later than
release 1.2's, though its tree has fewer cells.

## Build

    make              # both levels of release 1.0 to GDS (build/ is a link to a cache folder)
    make eco eco2     # release 1.1's ECO on release 1.0's top, release 1.2's on release 1.1's
    make v2           # release 2.0: both levels from the patched copy (flow/v2.mk)
    make ci           # the test command (CI runs .ci/run, which calls it)
    make signoff      # outside CI: every release's layouts, the whole runs of release 2.0's
                      # levels, the lane's run under the release bars, the own layout checks
    make handoff      # the hand-off views of release 2.0 (below)

CI builds release 2.0 alone: its unit benches (the picker's and the spectrum path's v2 benches
included), the comparison of its lane with release 1.2's, its bench, the 8-root hold check, the
status copy's age, the sign-off subsets with mutants, both levels through detailed routing, the
floorplan check, the early runs, the routed-layout checks and the equivalence proofs. tests/
and tests/checks/README.rst list the own checks. Needed tools: the `signoff` command, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst, with OpenROAD,
OpenSTA, Verilator, KLayout, Python 3 with numpy, and the IHP SG13G2 and sky130 kits in
$PDK_ROOT.

## Views

`make handoff` writes both levels' views of release 2.0 into build/handoff and compares the
top's Liberty with flat timing. The lane's SPEF and Liberty are extracted with the technology
LEF's via resistance, and each Liberty corner is written in a session of its own.

| view | files |
|---|---|
| layout | `LEVEL.gds` |
| abstract | `LEVEL.lef` |
| timing | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` |
| netlist | `LEVEL.v`, `LEVEL_pwr.v` (with supplies) |
| parasitics | `LEVEL_slow.spef`, `LEVEL_fast.spef` |
| constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` |

doc/integration.rst holds the integration notes.

## Releases

- 1.0 (runs/release.rst, layouts of commit 052eef8): both levels, lane SIGNOFF PASS, top
  SIGNOFF OPEN on the die area.
- 1.1 (runs/release_1_1.rst, make signoff on 025d802): an early marker ends the open occasion
  with one all-zero spectrum, so `spec_ready` is held for at most one spectrum's time.
- 1.2 (runs/release_1_2.rst, make signoff on 55334ef): an ended occasion's reports no longer
  wait for the source, and every register that the ECOs added is on a scan chain.
- 2.0 (runs/release_2_0.rst, make signoff on 7336115): the same function at 332.2 mW
  instead of 433.7 mW; flop delay lines as rings of clock-gated segments, complex products with
  three multiplications, both levels laid out anew in lanes of 1,945 x 1,030 um and a die of
  9.30 mm2.

## Contents

rtl/, tb/, model/, tests/, constraints/, flow/, tools/, signoff/, designs/, eco/, doc/ (plan,
interface, integration, design review, instance map), runs/ (run table, records, sign-off
excerpts, layout pictures).
