Release 3.0: a smaller lane memory map and a designed clock structure
======================================================================

Release 3.0 is a derivative of the block. It keeps release 2.0's function bit for bit and the
lane's ports cycle for cycle, and departs from the specification's memory map: the 512- and
128-word IFFT delay lines keep two words a row in single-port SRAMs, and the 64-word line moves
from flops into a two-port SRAM, so each lane still holds six SRAMs and the block 28. The status
copy now holds through a core reset. Both levels are laid out anew with a clock structure placed
from the clock gates' positions (doc/plan.rst, section Release 3.0 derivative). The patches are
``eco/rtl_3_0.patch``, ``eco/layout_3_0.patch`` and ``eco/instance_map_3_0.patch`` on release
2.0's nine, and ``make v3`` builds both levels from the patched copy. Release 2.0 stays the build
with the specification's memory map.

The sign-off figures come from one uninterrupted ``make signoff`` in a clean checkout of commit
fb900db (section Runs), which rebuilt releases 1.0 to 2.0 with their recorded DEF checksums beside
release 3.0. Its DEFs (lane 9c0dbfb6, top 77ef672a, md5) are the working build's at commit
2a15104, which a second build there had reproduced file for file, so the flow's figures and the
runs in the working build below are of the same layouts.

Memory map
----------

=============================  =================================  ===================================
line or use                    release 2.0                        release 3.0
=============================  =================================  ===================================
stage 0 BF-I, 512 words        two two-port 256x32 in series      single-port 256x64, two words a row
stage 0 BF-II, 256 words       two-port 256x32                    two-port 256x32
stage 1 BF-I, 128 words        two-port 256x32, half used         single-port 64x64, two words a row
stage 1 BF-II, 64 words        flop ring, 8 segments              two-port 64x32
lines of 32 words and less     flops                              flops
profile banks                  two single-port 256x64             two single-port 256x64
macro area a lane              571,428 um2                        478,917 um2
=============================  =================================  ===================================

Area
----

Synthesized cell area of the changed lines (``make area-breakdown`` on each release's netlist):

==================================  ===========  ===========  ========  ===================
line, um2 of cells                  release 2.0  release 3.0  change    expected
==================================  ===========  ===========  ========  ===================
stage 0 BF-I, 512 words             15,006       12,740       -2,266    about -800 (bits)
stage 0 BF-II, 256 words            7,556        7,582        +26       none
stage 1 BF-I, 128 words             7,966        12,497       +4,531    about +4,500 (bits)
stage 1 BF-II, 64 words             105,975      7,659        -98,316   about -95,000
lane total (logic)                  746,238      651,741      -94,497   about -95,000
lane total with the SRAMs           1,317,666    1,130,658    -187,008  -187,000
==================================  ===========  ===========  ========  ===================

The expected figures count the register bits that each new line holds against the ones it
replaces at about 49 um2 a flop (design review, case MR-6). The constant-coefficient products of
the last twiddle stage were not made, since the die met release 3.0's goal without them.

===================================  ==============================  ==============================
figure                               release 2.0                     release 3.0
===================================  ==============================  ==============================
lane cells, synthesized              42,898                          40,845
lane flops, clock gates              8,604, 81                       6,736, 74
lane cells, routed (um2)             910,618                         807,682
lane outline                         1,945 x 1,030 um                1,920 x 920 um
lane rows filled / placeable         67.7% / 66.7%                   67.2% / 66.2%
spine cells, routed (um2)            653,416                         640,621
spine height                         315 um                          317 um
spine rows filled / placeable        67.7% / 64.9%                   67.0% / 64.3%
die                                  3,915 x 2,375 um, 9.30 mm2      3,865 x 2,157 um, 8.34 mm2
===================================  ==============================  ==============================

The die meets release 3.0's goal of 8.5 mm2 and stays over the specification's 7 mm2. The
lanes' stack columns alone take 2.9 mm2 of it, with 1.9 mm2 of SRAMs in them, and the routed
cells grow about 24% over their synthesized area. At 7 mm2 the rest of the die, 5.4 mm2 of
logic rows, spine and channels now, would have to be about a quarter smaller.

Clock structure
---------------

Own tree report (``clock-tree-report``) and flat timing (``flat-timing``, ``clock-skew``) on the
routed layouts, slow corner unless marked:

================================================  ==============================  ==============================
figure                                            release 2.0                     release 3.0
================================================  ==============================  ==============================
lane, registers after the lane's pin              2,126 to 2,552 ps               1,306 to 1,618 ps
lane, levels                                      23 to 28                        6 to 11
lane, tree cells                                  296 buffers, 2,029 inverters,   251 buffers, 1,615 inverters,
                                                  81 gates                        74 gates
lane, hold buffers (tree, global route, routed)   488, 84, 328                    450, 214, 91
lane pins at the top                              about 1.6 ns (release 1.2)      800 to 808 ps, 2 levels
spine registers after ``core_clk``                4,272 to 4,533 ps               2,284 to 2,602 ps
top, levels and tree cells                        3,277 buffers, 86 gates         13 levels, 678 buffers,
                                                                                  1,400 inverters, 86 gates
top, hold buffers (tree, global route, routed)    486, 1,458, 616                 107, 489, 790
block, every core_clk register, flat              3,031 to 4,002 ps               1,958 to 2,602 ps
================================================  ==============================  ==============================

The lane's registers see the clock 0.9 ns earlier than in release 2.0 through half the levels,
and the block's latest register 1.4 ns earlier, under release 3.0's goals of 1.9 ns and 3.0 ns.
The lane pins hang on a tap at the top's root and reach the lanes at 0.8 ns, and the spine's
leaves are padded to end with the lanes' registers. The port-register skew figures are sign-off's
(section Timing and power).

Timing and power
----------------

Sign-off's figures (whole runs; the top's power counts each lane at its own run's power), and
the flow's and the own flat timing:

=====================================  ==================  ==================
figure                                 release 2.0         release 3.0
=====================================  ==================  ==================
lane setup / hold, sign-off            +0.345 / +0.050 ns  +0.329 / +0.055 ns
top setup / hold, sign-off             +0.200 / +0.079 ns  +0.175 / +0.100 ns
lane setup / hold, flow, routed        +0.255 / +0.048 ns  +0.250 / +0.060 ns
top setup / hold, flow, routed         +0.177 / +0.082 ns  +0.165 / +0.102 ns
flat setup (slow) / hold (fast)        +0.195 / +0.050 ns  +0.165 / +0.055 ns
lane port-register skew                0.287 ns            0.105 ns
top port-register skew                 0.141 ns            0.110 ns
lane power                             77.5 mW             72.1 mW
block power                            332.2 mW            312.2 mW
lane IR drop (limit 2.0%)              --                  0.085%
=====================================  ==================  ==================

Both power goals are met (80 mW a lane, 340 mW for the block). The lane takes 5.4 mW less than
release 2.0's (``runs/power_breakdown_3_0.rst``, by group and unit):

=================  ===========  ===========  =======
lane, mW           release 2.0  release 3.0  change
=================  ===========  ===========  =======
clock network      10.173       9.940        -0.233
registers          29.890       27.459       -2.431
register outputs   2.170        2.268        +0.098
logic              13.683       14.132       +0.449
SRAMs              21.589       18.333       -3.256
leakage            0.012        0.011        -0.001
total              77.516       72.143       -5.373
=================  ===========  ===========  =======

The 512-word line's one single-port macro takes 4.3 mW where its two two-port macros took
10.0 mW, the 128-word line's 3.5 mW against 5.0 mW, and the new 64-word macro 4.0 mW. The
64-word line's registers fell from 2.6 mW in flops to 0.7 mW. The shorter clock tree saved
little power, since its leaves carry most of the clock network's load either way. The spine
takes 23.6 mW (release 2.0: 22.1 mW), of which 9.0 mW in its clock network against 7.4 mW, the
cost of the padding that holds its registers back to the lanes'.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - what ran
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=5 SIGNOFF_CORES=6``, clean checkout of
       fb900db, HOME an empty folder, 100 minutes in all (6,024 s)
     - every release's layouts (releases 1.0 to 2.0 beside release 3.0), ``layout-md5``, release
       3.0's lane's whole run, then the top's whole run, the lane's run under the release bars
       and ``make -k layout-checks-v3`` side by side
     - release 1.0's DEFs (a87762f3, 2146deac), 1.1's (e21baa2c), 1.2's (05190d66) and 2.0's
       (d7a8962c, 7dae1923) rebuilt with their recorded checksums; release 3.0's lane SIGNOFF
       PASS, 29 checks, DRC with the kit's extra rules and LVS included, and SIGNOFF PASS under
       the release bars (30 checks); top SIGNOFF OPEN, 29 checks pass and of the goals only the
       specification's die area is open (release 3.0's 8.5 mm2, 340 mW and the latency goals
       pass); 72.1 mW a lane, 312.2 mW for the block; own layout checks pass (scan shift on both levels, 1,098 and 4,710 cycles, flat timing, skew, boundary report, clock trees, TopMetal2 spacing, utilization, four-state run)
   * - ``signoff run signoff/prach_lane_v3.toml``, working build at 2a15104
     - release 3.0's lane, whole run without ``--record``
     - 29 checks pass, DRC with the kit's extra rules and LVS included; ``record`` fails since
       ``runs/signoff.csv`` had no row for the lane yet; 72.1 mW, setup +0.329 ns, hold
       +0.055 ns, port-register skew 0.105 ns (release 2.0: 0.287 ns), IR drop 0.085%
   * - ``signoff run signoff/shorebird_prach_v3.toml --only`` with every check but bench,
       coverage, mutants, levels and record, working build at fb900db
     - release 3.0's top before its whole run
     - 25 checks pass; ``goals`` failed on the latency goals, whose bench figures the subset
       does not measure, and on the specification's die area
   * - ``make layout-checks-v3``, working build at 2a15104 (the top's scan shift again at fb900db)
     - the own layout checks on release 3.0's layouts, in its copy
     - pass: scan shift on the lane (1,098 cycles) and the top (4,710), flat timing in func and
       shift at both corners (+0.165 ns setup slow, +0.055 ns hold fast), skew, boundary report,
       clock trees, TopMetal2 spacing, utilization (lane 66.2%, spine 64.3%), four-state run;
       the top's scan shift first failed on a lane abstract missing from the copy's build
       folder and passed once the caller named it
   * - ``make v3-unit v3-bench hold8-v3 status-age-v3 status-stable-v3``, working build at
       f4c1487
     - release 2.0's unit benches on release 3.0's RTL, the new delay lines, the lane comparison,
       the testbench, the 8-root hold, the status copy's age and stability
     - pass: the delay lines 11.7, 11.0 and 11.4 million checks on three seeds, the lane
       comparison 0 mismatches over three seeds of 1.5 million cycles, the testbench 12 of 12
       with every log line equal to release 2.0's, two holds of 511 cycles, largest copy age
       346.979 ns, the status copy stable in 12 of 12 clock settings
   * - ``make signoff-quick-v3``, working build at f4c1487
     - lock, design, bench, coverage and mutants on both levels
     - pass; surviving mutants: lane 24 (``s4_new`` stuck at 1 in a clock-gate enable) and 102
       (the reset synchronizer's first stage stuck at 1), top 2 and 7
   * - ``make v3-sky130``, working build at 2a15104
     - the sky130 netlist of release 3.0's RTL on release 1.2's patched bench (four-state), and
       the instance map against ``eco/instance_map_3_0.patch``
     - twelve of twelve runs pass with the cycle counts of release 2.0's; the map equals the one
       that the patches give (28 SRAMs to 44 sky130 macros, 382 clock gates)
   * - ``make handoff``, working build at fb900db
     - both levels' views of release 3.0, the GDS check, the top's Liberty against flat timing
     - pass; the model within 29 ps of flat timing at every port (latest ``scan_out[6]`` at the
       slow corner, later in the model)
   * - ``make drc-extra`` on release 3.0's top GDS, working build at fb900db, in parts
     - the kit's extra DRC rules, with the new SRAMs in the layout
     - pass: 0 markers in all ten parts, 2,595 s (``runs/drc_extra.rst``); release 2.0's top
       kept one M2.c1 marker inside the kit's two-port SRAM
   * - ``make equivalence-v3 floorplan-check-v3 early-v3 layout-check-v3``, working build at
       2a15104
     - the equivalence proofs of both levels' routed netlists against release 3.0's RTL, the
       floorplan check, the early runs and the routed-layout subset
     - pass (66, 30, 427 and 2,421 s, beside the sign-off runs)
   * - ``.ci/run`` with an empty HOME, clean checkouts of fb900db and 51eb461
     - the thirteen CI steps of release 3.0 (``tests/README.rst``)
     - fb900db: 13 of 13 pass in 1,413 s (``signoff-quick-v3`` 717 s, ``layout-check-v3``
       738 s, ``v3`` 517 s), beside the clean ``make signoff`` and the kit's extra rules;
       51eb461 (the lane comparisons' shared recipe): 13 of 13 pass in 1,254 s

What failed on the way
----------------------

- At release 2.0's lane growth of 1.05 the first 3.0 lane was 1,880 um wide and its routed cells
  filled 69.3% of its rows, over the floorplan check's 68%; 1.08 gave 1,915 um.
- The 1,915 um lane put the top's channel straps at the die's west and east edges, where their
  via stacks shorted eleven spectrum and report pins and the top's extraction stopped. The top's
  floorplan now stops on a strap within 5 um of the edge (seen to stop on that lane), and the
  lane grows with 1.085 to 1,920 um.
- In 5 um steps the spine was 320 um on the 3,865 um die, and its cells filled 63.6% of the core
  less the macros, under the 64% that the utilization check allows. It now goes in 1 um steps,
  with a growth of 1.17: 317 um.
- The tree builder alone, against the faster lane, reached the lane pins at 2.3 to 2.6 ns and
  the spine's registers at up to 4.3 ns, so the top took the lane's structure with the lane
  pins on a tap at the root.
- In the structure's first trials, taps sized by count alone spanned over 550 um, and small
  leaves ended 0.4 to 0.8 ns before the large gated ones, about 0.41 ns of port-register skew;
  the balance step pads them. The builder's leaf slew of 84 ps filled 68.2% of the lane's rows;
  leaves are built to 120 ps.
- The lane's first whole run in the working build failed ``record`` alone, since
  ``runs/signoff.csv`` had no row for release 3.0 yet; the clean ``make signoff`` wrote them.
- Two mutants of ``delay_line_pair`` survive the benches (design review, case MR-11), and the
  kit's SRAM models hold read data that the macro need not hold, so the delay-line bench forces
  random read data outside the cycle after a read.

Release
-------

Release 3.0 is the layouts of commit fb900db (lane DEF 9c0dbfb6, top DEF 77ef672a, md5), from
release 3.0's RTL frozen at f4c1487 and its patches in ``eco/``.

- Changed: the lane's memory map (the 512- and 128-word lines two words a row in single-port
  256x64 and 64x64 SRAMs, the 64-word line in a two-port 64x32), the status copy held through a
  core reset, the unit benches' lint, both levels laid out anew with a designed clock structure,
  lanes of 1,920 x 920 um and a die of 3,865 x 2,157 um (8.34 mm2).
- Signed off: the lane, SIGNOFF PASS, also under the release bars. The top passes every check
  and every goal of release 3.0 (die at most 8.5 mm2, block at most 340 mW, lane at most 80 mW,
  report latency and hold), and the own checks give the lane's latest register at 1.62 ns after
  its pin and the block's at 2.60 ns after ``core_clk``.
- Open: the specification's die area of 7 mm2 (``signoff/pending``), so the block is not signed
  off; the surviving mutants (lane 24 and 102, top 2 and 7, and the two of the pair line); the
  status copy's reliance on the specification's minimum core reset of 160 ns
  (``tests/extra/status_stable/README.rst``); the density rules and the stricter antenna deck,
  not run; the weaknesses that release 2.0's record lists and that release 3.0 keeps (LR-2,
  the 8-root second pass once per occasion, the first status copy after a ring reset).
