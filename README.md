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
command, and only its SIGNOFF PASS counts as signed off. The whole runs were made on the trees
of commits c80067b (lane) and 40c46b0 (top, after the lane's run, reading its report); the own
checks ran on the layouts of commit 971442f, which both trees build unchanged
(runs/own_checks.rst).

| target | specification | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (DRC and LVS included; density not checked) | lane whole run (runs/signoff_prach_lane.txt) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (DRC, LVS, levels and goals included; DRC without the kit's extra rules and without density, see below) | top whole run (runs/signoff_shorebird_prach.txt) |
| core clock, slow corner with OCV | 6.51 ns | lane setup slack +0.252 ns, hold +0.104 ns; top +0.283 ns and +0.118 ns (the lanes by their views) | the whole runs above |
| flat timing through the lanes | 6.51 ns | setup +0.406 ns, hold +0.114 ns (func mode, slow and fast corners) | own check `make flat-timing` |
| four-root pass spacing | at most 1,024 cycles | 1,024 | sign-off bench check, +test=workload |
| report latency | at most 2,800 cycles | 1,609 | sign-off bench check, +test=workload |
| outline | 7 mm2 | 10.76 mm2 (lane 2,220 x 1,030 um, spine 350 um, die 4,465 x 2,410 um) | open, signoff/pending |
| utilization | 66% | lane 66.8%, spine 50.6% of the placeable area | own check `make utilization` |
| cells (plan 134,000) | | lane 57,342 synthesized (sign-off figure), top about 19,700; about 250,000 in all | lane whole run, synthesis log |
| sky130 netlist on the bench | passes | all twelve runs pass (four-state) | tests/sky130/run_netlist_bench.sh |
| sky130-to-IHP map | every SRAM and clock cell | 28 SRAMs to 36 sky130 macros, 354 clock gates | doc/instance_map.rst |

`LANES` = 1 (the sizing decision, doc/plan.rst, section Sizing). The RTL is frozen at commit
78f61e5 (doc/plan.rst, section RTL freeze).

## Status

Closed: RTL, bench (twelve runs, coverage above 99% of lines and branches at both levels,
mutant bars met), both levels routed to GDS with no router violation, both levels signed off
(SIGNOFF PASS at the lane and at the top), equivalence of both levels' netlists to the RTL
(tools/README.rst), the scan shift simulation through all chains, flat timing, skew, TopMetal2
spacing and four-state output checks (tests/checks, tests/xcheck), the sky130 netlist bench and
instance map. Clean checkouts of commits e1ec5a6 and 0cae419 rebuilt both layouts with the
same DEF checksums at the default eight threads. `.ci/run` with an empty HOME passed all nine
steps on e1ec5a6 (2,877 s, beside two sign-off runs) and on 8295286 (1,557 s).

Open (signoff/pending, own checks): the die area against 7 mm2, the spine's utilization
against 66%, and the second review's case SR-2 (no start-of-occasion marker). Not run: the
density rules at either level (the sign-off runs note that density was not checked), the
kit's extra DRC rules at the top (`[decks] extra_rules = false` in
signoff/shorebird_prach.toml, since they take over an hour at this size), and the kit's
stricter antenna deck as a check (one probe run reported no violation, runs/own_checks.rst). Six mutants survive at the two levels (tb/README.rst).
The plan's H-tree at the top is replaced by a trunk and the tree builder's tree, and the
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

## Contents

rtl/ (IHP and sky130 wrappers in rtl/ihp, rtl/sky130), tb/, model/, tests/ (cases, unit tests,
checks), constraints/, flow/, tools/, signoff/, designs/, doc/ (plan, interface, integration,
design review, instance map), runs/ (run table, records, sign-off excerpts, layout pictures).
