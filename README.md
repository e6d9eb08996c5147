# Shorebird-PRACH

Shorebird-PRACH is the NR non-terrestrial PRACH preamble detector of the uplink baseband. For
each random-access occasion it takes the received preamble spectrum (839 Zadoff-Chu bins on a
64-bit valid/ready stream), correlates it against four or eight roots in four hardened lanes
(root generator, conjugate multiply, 1,024-point IFFT, profile accumulation), picks peaks per
cyclic-shift window across each conjugate root pair, and reports every user with its delay and
Doppler. It is built on IHP SG13G2 at 153.6 MHz as one top level (`shorebird_prach`) and one
partition (`prach_lane`) placed four times, with 28 SRAMs. sky130 is a synthesized reference.
The current release, 1.2, is a functional ECO on release 1.1's top, itself an ECO on release
1.0's.

![routed top, release 1.2](runs/eco2_final.png)

## Targets and results

The figures of release 1.2 come from `make signoff` on a clean checkout of commit 55334ef and
the runs listed in runs/release_1_2.rst; later commits change only records, documents and this
file. `signoff` is the project's sign-off command, and only its SIGNOFF PASS counts as signed
off.

| target | specification | measured (release 1.2) |
|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (DRC and LVS included) |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass (DRC, LVS, electrical, clocks, frozen against release 1.1, equivalence, gate-level bench, mutants included), the die-area goal is open |
| die area | at most 7 mm2 | 9.39 mm2 (die 3,945 x 2,380 um): open |
| core clock, slow corner with OCV | 6.51 ns | lane setup slack +0.097 ns, hold +0.044 ns; top +0.179 ns and +0.091 ns (the lanes by their views) |
| flat timing through the lanes | 6.51 ns | setup +0.011 ns, hold +0.045 ns, func mode; the worst setup path lies inside the lanes on the lane's extraction with the LEF's via resistance, where the lane's sign-off reads +0.097 ns |
| utilization | 66% | lane 66.9%, spine 66.2% of the placeable area |
| report latency, last bin to report, four-root pass | at most 2,800 cycles | 1,640 with the source at full rate; 2,280 at most when the source pauses after the last beat (bound 2,636) |
| four-root pass spacing | 1,024 cycles | 1,023.33 mean over three pairs |
| scan | full scan in every partition | 8 chains, every flop of both levels on one (own check), scan shift simulation passes on all eight chains (5,559 cycles) |
| power | | 433.7 mW for the block, each lane 102.9 mW |
| sky130 netlist on the bench | passes | twelve of twelve runs (four-state) |
| sky130-to-IHP map | every SRAM and clock cell | 28 SRAMs to 36 sky130 macros, 354 clock gates (doc/instance_map.rst and the patches in eco/) |

`LANES` = 1 (doc/plan.rst, section Sizing). The RTL of release 1.0 is frozen and locked;
releases 1.1 and 1.2 change it only through the patches in eco/ (eco/README.rst).

## Signed off and open

Signed off: the lane, `prach_lane`. The top of release 1.2 passes every check but the goals,
where the die area stays open, so the block is not signed off. Open, from signoff/pending:

- die area, 9.39 mm2 against the specification's 7 mm2 (every top release keeps the outline)
- the lane's pin `bc_data[0]`, 0.1 um beyond the project's 400 um pin reach (own floorplan check)
- the kit's extra DRC rules, one M2.c1 marker inside the kit's two-port SRAM layout
  (runs/drc_extra.rst)

Listed weaknesses, with their figures, are in runs/release_1_2.rst. The main one: an occasion
whose final pass waits behind a frame owed to an earlier occasion (a drain frame, or a cut pass
whose source resumed) can see up to 4,702 cycles of report latency, which the interface document
counts as contention (design review, LR-2).

## Build

    make              # both levels of release 1.0 to GDS (build/ is a link to a cache folder)
    make eco eco2     # release 1.1's ECO on release 1.0's top, release 1.2's on release 1.1's
    make ci           # the test command (CI runs .ci/run, which calls it)
    make signoff      # outside CI: every level rebuilt, the whole runs of the lane and of
                      # release 1.2's top, the own layout checks on release 1.2's layout
    make handoff      # the hand-off views (below)

`make eco2-bench eco2-sky130` runs release 1.2's patched bench and its sky130 netlist; tests/
and tests/checks/README.rst list the own checks. Needed tools: the `signoff` command, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst, with OpenROAD,
OpenSTA, Verilator, KLayout, Python 3 with numpy, and the IHP SG13G2 and sky130 kits in
$PDK_ROOT.

## Views

`make handoff` writes both levels' views into build/handoff: the top's from release 1.2's final
database, the lane's from its own, with the lane's SPEF and Liberty extracted with the technology
LEF's via resistance. Each Liberty corner is written in a session of its own.
`make handoff-liberty-check` compares the top's Liberty with flat timing (every figure within
7 ps).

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
  wait for the source, and every register that the ECOs added is on a scan chain
  (runs/eco_report_latency.rst).

## Contents

rtl/, tb/, model/, tests/, constraints/, flow/, tools/, signoff/, designs/, eco/, doc/ (plan,
interface, integration, design review, instance map), runs/ (run table, records, sign-off
excerpts, layout pictures).
