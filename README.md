# Shorebird-PRACH

Shorebird-PRACH is the NR non-terrestrial PRACH preamble detector of the uplink baseband. For
each random-access occasion it takes the received preamble spectrum (839 Zadoff-Chu bins on a
64-bit valid/ready stream), correlates it against four or eight roots in four hardened lanes
(root generator, conjugate multiply, 1,024-point IFFT, profile accumulation), picks peaks per
cyclic-shift window across each conjugate root pair, and reports every user with its delay and
Doppler. It is built on IHP SG13G2 at 153.6 MHz as one top level (`shorebird_prach`) and one
partition (`prach_lane`) placed four times, with 28 SRAMs. sky130 is a synthesized reference.

The current release, 3.1, is release 3.0 with two repairs. Every occasion is processed whole
with the configuration of the last update that had reached the core when its marked first beat
was accepted, and a core reset can only lower the status copy's load enable. Release 3.0 is a
derivative that keeps release 2.0's function and the lane's ports and departs from the
specification's memory map to save area. The specification puts the delay lines of 128 words and
longer in four two-port 256x32 SRAMs and leaves the shorter ones in flops. Release 3.0 keeps the
512- and 128-word lines two words a row in single-port 256x64 and 64x64 SRAMs and moves the
64-word line into a two-port 64x32, so each lane still has six SRAMs. Its clock structure is
placed from the clock gates' positions at both levels, and the status copy holds through a core
reset. Release 2.0 is the build that keeps the specification's memory map, and it still rebuilds
with its recorded checksums.

![routed top, release 3.1](runs/v31_final.png)

## Targets and results

The figures of release 3.1 come from one uninterrupted `make signoff` in a clean checkout of
commit 0344c76 (runs/release_3_1.rst, section Runs), which rebuilt releases 1.0 to 3.0 with their
recorded DEF checksums beside release 3.1 (DEF md5 lane 9c0dbfb6, the same file as release
3.0's, top 2960ea8a), and from the working build at the same layouts for the hand-off, the
sky130 bench and the kit's extra DRC rules. Later commits change checks, records and documents,
not the layouts. Release 3.0's figures come from its record (runs/release_3_0.rst).
`signoff` is the project's sign-off command, and only its SIGNOFF PASS counts as signed off.

| target | goal (release 3.0, kept by 3.1) | release 3.0 | release 3.1 |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; also under the release bars (30 checks) | SIGNOFF PASS, 29 checks (DRC with the kit's extra rules, LVS); also under the release bars (30 checks) |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN on the specification's die area | SIGNOFF OPEN: 29 checks pass (DRC, LVS, electrical, clocks, crossings, levels, equivalence, gate-level bench, mutants included); of the goals only the specification's die area is open |
| configuration of an occasion (tests/update) | the one current when its marked beat is accepted, whole | fails 16 of 16 runs | passes 16 of 16 |
| status copy's load in a core reset (tests/extra/status_reset) | cannot rise, whatever the reset's delays | fails 18 of 18 runs | passes 18 of 18 |
| die area | at most 8.5 mm2 (release 3.0), 7 mm2 (specification) | 8.34 mm2 (3,865 x 2,157 um) | 8.34 mm2, the same outline: release 3.0's goal met, the specification's open |
| lane outline | 66% utilization | 1,920 x 920 um | 1,920 x 920 um |
| block power (sign-off's check, workload) | at most 340 mW | 312.2 mW | 312.9 mW |
| lane power | at most 80 mW | 72.1 mW | 72.1 mW |
| lane clock, latest register after the lane's pin (slow) | at most 1.9 ns | 1.62 ns, 6 to 11 levels | 1.62 ns, 6 to 11 levels |
| block clock, latest register after `core_clk`, flat (slow) | at most 3.0 ns | 2.60 ns | 2.52 ns |
| port-register skew (sign-off) | no worse than release 2.0 (lane 0.287 ns, top 0.141 ns) | lane 0.105 ns, top 0.110 ns | lane 0.105 ns, top 0.124 ns |
| core clock, slow corner with OCV | 6.51 ns | lane +0.329/+0.055 ns, top +0.175/+0.100 ns | lane +0.329/+0.055 ns, top +0.227/+0.099 ns |
| flat timing through the lanes | 6.51 ns | +0.165/+0.055 ns | +0.195/+0.055 ns |
| utilization (rows / placeable) | 66% +/- 2 | lane 67.2/66.2%, spine 67.0/64.3% | lane 67.2/66.2%, spine 67.1/64.4% |
| scan | full scan in every partition | 8 chains, shift passes (1,098 and 4,710 cycles) | 8 chains, shift passes (1,098 and 4,711 cycles) |
| report latency, four-root pass | at most 2,800 cycles | 1,640 (2,280 paused) | 1,640 (2,280 paused) |
| four-root pass spacing | 1,024 cycles | 1,023 | 1,023 |
| sky130 netlist on the bench | passes | 12 of 12 (four-state) | 12 of 12 (four-state) |
| sky130-to-IHP map | every SRAM bit and clock cell | 28 SRAMs to 44 sky130 macros, 382 clock gates | 28 SRAMs to 44 sky130 macros, 382 clock gates |

`LANES` = 1 (doc/plan.rst, section Sizing). The RTL of release 1.0 is frozen and locked;
releases 1.1 to 3.1 change it only through the patches in eco/ (eco/README.rst).

## Signed off and open

Signed off: release 3.1's lane, `prach_lane`, also under the release bars. Release 3.1's top
passes every check and every goal of release 3.0, which it keeps, but the specification's die
area, which stays open, so the block is not signed off.

Open, from signoff/pending:

- the specification's die area of 7 mm2: the die of releases 3.0 and 3.1 is 8.34 mm2 (release
  2.0: 9.30 mm2); the lanes' stack columns alone take 2.9 mm2, and the rest of the die would
  have to shrink by about a quarter (runs/release_3_0.rst, section Area)
- the kit's extra DRC rules at the top of releases 1.0 to 2.0, one M2.c1 marker inside the
  kit's two-port SRAM layout; the tops of releases 3.0 and 3.1 pass them with no marker
  (runs/drc_extra.rst)
- release 1.0 to 1.2's lane pin `bc_data[0]`, 0.1 um beyond the project's 400 um pin reach
  (releases 2.0 to 3.1 pass)

Listed weaknesses, with their figures, are in runs/release_3_1.rst, runs/release_3_0.rst,
runs/release_2_0.rst and runs/release_1_2.rst. The main ones: an occasion whose final pass waits
behind a frame owed to an earlier occasion can see up to 4,702 cycles of report latency, which
the interface document counts as contention (design review, LR-2), and after short spectra,
while marked beats wait ahead of the buffer's writer, up to 6,800 cycles in 4-root mode
(interface document, section Report latency); the status copy is up to
347 ns old at a capture, and after a ring reset its first copy shows the counters from the
reset's start; the status copy relies on the specification's 160 ns minimum core reset where a
request is not yet acknowledged; a source that streams on through a configuration change is held
at the next marker for a time that no bench measures; the update cases run outside sign-off's
bench, whose design check takes at most 12 runs; two mutants of the pair line survive the benches
(design review, MR-11).

## Build

    make              # both levels of release 1.0 to GDS (build/ is a link to a cache folder)
    make eco eco2     # release 1.1's ECO on release 1.0's top, release 1.2's on release 1.1's
    make v2           # release 2.0: both levels from its patched copy (flow/v2.mk)
    make v3           # release 3.0: both levels from its patched copy (flow/v3.mk)
    make v31          # release 3.1: both levels from its patched copy (flow/v31.mk)
    make ci           # the test command (CI runs .ci/run, which calls it)
    make signoff      # outside CI: every release's layouts, the DEF checksums of 1.0 to 3.0,
                      # the whole runs of release 3.1's levels, the lane's run under the
                      # release bars, the own layout checks
    make handoff      # the hand-off views of release 3.1 (below)

CI builds release 3.1 alone, with the copies of releases 2.0 and 3.0 for the lane's benches and
comparisons: the lane's unit benches on release 3.0's copy (every one with lint warnings fatal),
the new delay lines beside release 2.0's, the comparison of the lane with release 2.0's, release
3.1's spectrum path and link benches, its bench, the update cases, the 8-root hold check, the
status copy's age, stability and late-reset checks, the misses of release 3.0 on the new checks,
the sign-off subsets with mutants, both levels through detailed routing, the
floorplan check, the early runs, the routed-layout checks and the equivalence proofs. tests/
and tests/checks/README.rst list the own checks. Needed tools: the `signoff` command, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst, with OpenROAD,
OpenSTA, Verilator, KLayout, Python 3 with numpy, and the IHP SG13G2 and sky130 kits in
$PDK_ROOT.

## Views

`make handoff` writes both levels' views of release 3.1 into build/handoff and compares the
top's Liberty with flat timing. The lane's SPEF and Liberty are extracted with the technology
LEF's via resistance, and each Liberty corner is written in a session of its own. On release
3.1's layouts the top's Liberty stays within 34 ps of flat timing at every port (release 3.0:
29 ps).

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
  with one all-zero spectrum, so `spec_ready` is held for a bounded time (interface document,
  section Spectrum stream).
- 1.2 (runs/release_1_2.rst, make signoff on 55334ef): an ended occasion's reports no longer
  wait for the source, and every register that the ECOs added is on a scan chain.
- 2.0 (runs/release_2_0.rst, make signoff on 7336115): the same function at 332.2 mW
  instead of 433.7 mW; flop delay lines as rings of clock-gated segments, complex products with
  three multiplications, both levels laid out anew in lanes of 1,945 x 1,030 um and a die of
  9.30 mm2.
- 3.0 (runs/release_3_0.rst, make signoff on fb900db): a derivative with the 512-, 128- and 64-word delay lines in
  SRAMs, a designed clock structure and a status copy that holds through a core reset; lanes
  of 1,920 x 920 um and a die of 8.34 mm2.
- 3.1 (runs/release_3_1.rst, make signoff on 0344c76): release 3.0 with two repairs. An
  occasion keeps the configuration of the last update that had reached the core when its marked
  beat was accepted, also when it waits in the buffer as the next update arrives, and a core
  reset can only lower the status copy's load enable. Both levels laid out anew with release
  3.0's settings; the lane's layout is release 3.0's, file for file.

## Contents

rtl/, tb/, model/, tests/, constraints/, flow/, tools/, signoff/, designs/, eco/, doc/ (plan,
interface, integration, design review, instance map), runs/ (run table, records, sign-off
excerpts, layout pictures).
