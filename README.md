# Shorebird-PRACH

Shorebird-PRACH is the NR non-terrestrial PRACH preamble detector of the uplink baseband. For
each random-access occasion it takes the received preamble spectrum (839 Zadoff-Chu bins on a
64-bit valid/ready stream), correlates it against four or eight roots in four hardened lanes
(root generator, conjugate multiply, 1,024-point IFFT, profile accumulation), picks peaks per
cyclic-shift window across each conjugate root pair, and reports every user with its delay and
Doppler. It is built on IHP SG13G2 at 153.6 MHz, as one top level (`shorebird_prach`) and one
partition (`prach_lane`) placed four times, with 28 SRAMs. sky130 is a synthesized reference.

![routed lane](runs/lane_final.png)

## Targets and results

Figures come from the runs named in the last column; `signoff` is the project's sign-off
command. The lane's whole run was made on the tree of commit 355fcfa.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 6.51 ns | lane setup slack +0.171 ns, hold +0.077 ns | lane whole sign-off, SIGNOFF PASS (runs/signoff_prach_lane.txt) |
| top timing | 6.51 ns | flow +0.333 ns setup, +0.100 ns hold (flow's extraction); sign-off slack check passed on the 08:55 top | runs/top_route.rst; top whole run incomplete |
| four-root pass spacing | at most 1,024 cycles | 1,024 | sign-off bench check, +test=workload |
| report latency | at most 2,800 cycles | 1,609 | sign-off bench check, +test=workload |
| lane sign-off | SIGNOFF PASS | PASS, 28 checks (DRC and LVS included) | runs/signoff_prach_lane.txt |
| top sign-off | SIGNOFF PASS | not signed off: whole run not yet repeated after a netlist name fix | signoff/pending |
| outline | 7 mm2 | about 10.8 mm2 (lane 2,220 x 1,030 um, spine 350 um) | open, signoff/pending |
| utilization | 66% | lane sized for 66% after repair; spine 49.4% | tests/checks utilization |
| cells (plan 134,000) | | lane 57,342 synthesized (sign-off figure), top about 19,700; about 249,000 in all | lane whole run, synthesis log |
| sky130 netlist on the bench | passes | all twelve runs pass (four-state) | tests/sky130/run_netlist_bench.sh |
| sky130-to-IHP map | every SRAM and clock cell | 28 SRAMs to 36 sky130 macros, 354 clock gates | doc/instance_map.rst |

`LANES` = 1 (the sizing decision, doc/plan.rst, section Sizing).

## Status

Closed: RTL, bench (twelve runs, coverage above 99% of lines and branches at both levels,
mutant bars met), both levels routed to GDS, the lane signed off (SIGNOFF PASS), equivalence
of both levels' netlists to the RTL (tools/eqcheck), the scan shift simulation, flat timing,
skew, TopMetal2 spacing and four-state output checks (tests/checks, tests/xcheck), the sky130
netlist bench and instance map.

Open (signoff/pending): the top's whole sign-off run after the trunk buffer rename, the die
area against 7 mm2, the spine's utilization, and the second review's case SR-2 (no
start-of-occasion marker). RTL freeze is not declared yet.

## Use

    make              # both levels to GDS (build/ is a link to a cache folder)
    make ci           # the test command: model, unit tests, bench, sign-off function checks,
                      # layout through routing, floorplan and early checks, equivalence
    make layout-checks  # scan shift, flat timing, skew, TopMetal2 spacing, utilization
    signoff run signoff/prach_lane.toml; signoff run signoff/shorebird_prach.toml

Needed tools: the `signoff` command, and the synthesis, layout, simulation and equivalence tools
named in tools/README.rst, with OpenROAD, Verilator, KLayout, Python 3 with numpy, and the IHP
SG13G2 and sky130 kits in $PDK_ROOT. CI runs `.ci/run`, which installs missing packages and
calls `make ci`.

## Contents

rtl/ (IHP and sky130 wrappers in rtl/ihp, rtl/sky130), tb/, model/, tests/ (cases, unit tests,
checks), constraints/, flow/, tools/, signoff/, designs/, doc/ (plan, interface, integration,
design review, instance map), runs/.
