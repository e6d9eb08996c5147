Release 2.0: power and area recovery
====================================

Release 2.0 keeps release 1.2's function bit for bit and lays out both levels anew. The lane's
flop delay lines of 16 words and more became rings of clock-gated 8-word segments, the twiddle
and conjugate products use three multiplications, and the layout settings changed where the
first layouts showed a cause (doc/plan.rst, sections Power and Outline budget). The patches are
``eco/rtl_2_0.patch``, ``eco/layout_2_0.patch`` and ``eco/instance_map_2_0.patch``; ``make v2``
builds both levels from the patched copy.

The sign-off figures come from one uninterrupted ``make signoff`` in a clean checkout of
commit 7336115 (row 1 of the table below), after the third attempt at the area (section Area).
The working build's DEFs are the same files (lane d7a8962c, top 7dae1923, md5). Figures marked
as the working build's come from it at the commits named. The first layouts of release 2.0 (lane
1,950 um, die 9.38 mm2) were signed off the same way at commits 13376a0 and f2d72f6 (row 2), and
the tables below give their figures where they help to follow the changes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - what ran
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=5 SIGNOFF_CORES=6``, clean checkout of
       7336115, 81 minutes in all
     - every release's layouts (releases 1.0 to 1.2 beside release 2.0), release 2.0's lane's
       whole run, then the top's whole run, the lane's run under the release bars and
       ``make -k layout-checks-v2`` side by side
     - release 1.0's DEFs (lane a87762f3, top 2146deac), release 1.1's (e21baa2c) and release
       1.2's (05190d66) rebuilt with their recorded checksums; release 2.0's lane SIGNOFF PASS,
       29 checks, DRC (with the kit's extra rules) and LVS included, and SIGNOFF PASS under the
       release bars (30 checks); top SIGNOFF OPEN, 29 checks pass and the goals are open on the
       die area alone; own layout checks pass (scan shift on both levels, flat timing, skew,
       boundary report, clock trees, TopMetal2 spacing, utilization, four-state run)
   * - the first layouts: ``make signoff`` on a clean checkout of 13376a0, updated to f2d72f6
       for the top's last settings
     - release 2.0's lane of 1,950 um and its top (DEFs f137d0d5 and 8101a8db)
     - lane SIGNOFF PASS (29 checks, and 30 under the release bars), top SIGNOFF OPEN on the die
       area (9.38 mm2)
   * - ``.ci/run`` with an empty HOME, clean checkouts of 298441b, f2d72f6 and bb0134a (the
       first layouts)
     - the ten CI steps of release 2.0 (``tests/README.rst``)
     - 298441b: 9 of 10, ``floorplan-check-v2`` failed on the spine's rows (68.7%), 1,346 s;
       f2d72f6: 10 of 10, 1,531 s (beside the sign-off runs); bb0134a: 10 of 10, 1,195 s
   * - ``.ci/run`` with an empty HOME, clean checkouts of 5bc78bb and 0445b47
     - the twelve CI steps of release 2.0 (``tests/README.rst``), ``hold8-v2`` and
       ``status-age-v2`` among them
     - 5bc78bb: 12 of 12 pass, about 1,050 s (``layout-check-v2`` 731 s, ``signoff-quick-v2``
       628 s, ``v2`` 336 s) beside the kit's extra DRC rules; 0445b47 (the spectrum-path bench's
       tasks): 12 of 12 pass, 1,126 s
   * - ``make handoff``, working build at 7336115
     - both levels' views of release 2.0, the GDS check, the top's Liberty against flat timing
     - pass; the top's Liberty within 13 ps of flat timing at every port; ``core_clk`` reaches
       the registers 3.031 to 4.002 ns after the pin at the slow corner (flat)
   * - ``make v2-sky130``, working build at dd6cb28
     - the sky130 netlist of release 2.0's RTL on release 1.2's patched bench (four-state), the
       instance map against ``eco/instance_map_2_0.patch``
     - twelve of twelve runs pass; the map equals the one that the patches give (410 clock
       gates)
   * - ``make drc-extra`` on release 2.0's top GDS, working build at 7336115, in parts
     - the kit's extra DRC rules
     - the single M2.c1 marker of releases 1.0 and 1.1, inside the kit's two-port SRAM
       (``RM_IHPSG13_2P_ROWDEC6``); all ten parts ran (the longest 2,038 s), 2,306 s in all
   * - ``make hold8-v2 status-age-v2`` and ``v2-unit``'s two new benches, working build at
       dd6cb28
     - release 1.2's bench on a cut 8-root case with a bound checker, the status copy's age
       over eight clock phases, the picker's and the spectrum path's v2 benches
     - pass: two holds of 511 cycles (limit 512) and a hold count of 1,022, equal to the held
       cycles; largest copy age 346.979 ns (bound 347 ns); both v2 benches pass. Each was seen
       to fail on mutated RTL copies (``tests/extra/*/README.rst``, ``tests/README.rst``)
   * - ``make v2-lane-compare`` (in CI's ``v2-unit``)
     - release 1.2's and release 2.0's lanes side by side, three seeds of 1.5 million cycles with
       mid-traffic resets
     - 0 mismatches; the bench fails on a ring counter that wraps early and on a wrong rounding
       constant

Power
-----

Sign-off's power check (workload activity, typical corner, extracted wires), broken down by
``make power-breakdown`` (``runs/power_breakdown.rst`` holds release 1.2's tables):

=========================  ===========  ===========  =======
lane, mW                   release 1.2  release 2.0  change
=========================  ===========  ===========  =======
clock network              14.395       10.173       -4.222
registers (internal)       49.344       29.890       -19.454
register outputs           2.598        2.170        -0.428
logic                      14.939       13.683       -1.256
SRAMs                      21.578       21.589       +0.011
leakage                    0.012        0.012        0.000
total                      102.866      77.516       -25.350
=========================  ===========  ===========  =======

=========================  ===========  ===========
top, mW                    release 1.2  release 2.0
=========================  ===========  ===========
four lanes                 411.466      310.064
spine clock network        7.476        7.425
spine registers            10.900       10.919
spine logic                2.363        2.254
spine SRAMs                1.495        1.495
spine leakage              0.009        0.009
total                      433.709      332.167
=========================  ===========  ===========

The block takes 332.2 mW against the goal of 390 mW, 23.4% less than release 1.2. The spine
takes 22.1 mW (22.2 mW in release 1.2, 23.1 mW in release 2.0's first layout, whose deeper tree
and 3,700 more hold buffers the third attempt at the area removed).

Each change against its expected saving (doc/plan.rst, section Power), by the units that it
touched, in the breakdown of the first layouts (``runs/power_breakdown_2_0.rst`` at commit
f2d72f6; the final lane differs from that one by 0.03 mW in total, and its ring lines take
9.31 mW):

.. list-table::
   :header-rows: 1

   * - change
     - expected
     - measured
   * - ring lines (stage 1 BF-II, stage 2 BF-I and BF-II)
     - -24 mW, +13,000 um2 of cells with scan flops
     - 32.74 to 9.32 mW (-23.4 mW); +6,700 um2 in synthesis, and 448 more scan flops (+6,500 um2
       at the swap)
   * - three multiplications (four twiddles, conjugate multiply)
     - -2 mW, -34,000 um2
     - 17.75 to 17.02 mW (-0.7 mW); -27,300 um2 in synthesis
   * - clock clusters of 120 um
     - -2 mW, -6,000 um2
     - 2,253 tree cells against 2,613 (the lane's clock network fell 4.2 mW with the ring's
       gates, which stop most of the lines' leaves)

The products saved less power than expected because their logic toggles with the data whatever
the number of multipliers, and the pre-add and copy registers add clock pins.

Area
----

Synthesized cell area by unit (``make area-breakdown`` on release 2.0's netlists; release 1.2's
in ``runs/area_breakdown.rst``):

=============================================  ===========  ===========
lane unit, um2                                 release 1.2  release 2.0
=============================================  ===========  ===========
flop delay lines (64 to 1 words)               212,239      218,908
twiddle coefficient tables (4)                 21,676       21,497
twiddle products (4)                           184,493      141,459
twiddle sums, rounding and pre-adds (4)        27,639       47,319
conjugate multiply                             53,201       49,211
total                                          769,216      746,238
=============================================  ===========  ===========

=====================================  ==========================  ==========================  ==========================
figure                                 release 1.2                 release 2.0, first layout   release 2.0
=====================================  ==========================  ==========================  ==========================
lane cells, synthesized                46,025                      42,898                      42,898
lane cells, routed (um2)               924,332                     918,110                     910,618
lane outline                           1,960 x 1,030 um            1,950 x 1,030 um            1,945 x 1,030 um
lane rows filled (floorplan check)     67.9%                       67.9%                       67.7%
spine cells, synthesized               19,881 (release 1.0's RTL)  20,228                      20,228
spine cells, routed (um2)              688,318                     697,425                     653,416
spine height                           320 um                      330 um                      315 um
die                                    3,945 x 2,380 um, 9.39 mm2  3,925 x 2,390 um, 9.38 mm2  3,915 x 2,375 um, 9.30 mm2
=====================================  ==========================  ==========================  ==========================

In the first layout the lane lost 23,000 um2 in synthesis but only 6,200 um2 once routed.
Against release 1.2 its layout carried 448 more scan flops (segment heads), the buffers of the
0.6 ns data-slew limit and of the larger setup margin (5,882 cells named by setup repair against
4,862), and a clock tree that kept 2,253 cells. The spine now synthesizes the logic that the two
ECOs had added, and grew by 10 um. The third attempt below took the die to 9.30 mm2, 1.0% less
than release 1.2's; release 2.0's goal of 9.0 mm2 is open, as is the specification's 7 mm2.

Third attempt: the layout's own additions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the products and the clock clusters, the routed lane held 918,110 um2 of cells against
822,058 um2 synthesized with scan flops (+11.7%). Its netlist shows where the growth went:
about 6,000 cells of setup repair (41,000 um2), 2,222 hold cells (18,300 um2), 1,430 tie cells
(10,400 um2) and the clock tree's 2,330 cells. Timing-driven placement kept repairs of its own
(+43,373 um2), and the hold repair on extracted wires put 1,639 buffers on endpoints that
already met hold by 0.041 ns or more, for its margin of 0.1 ns. Each idea was tried on the
1,950 um lane from the same floorplan, in copies of the tree (working build at 7c7e9e2, 4 to
6 threads), and judged by the flow's cell area and slack at each stage:

.. list-table::
   :header-rows: 1

   * - trial
     - placed, um2
     - after the tree
     - global routes
     - routed
     - flow setup slack, routed
   * - release 2.0's first layout
     - 868,307
     - 905,640
     - 906,095
     - 918,110
     - +0.212 ns
   * - hold margin 0.05 ns
     - 868,307
     - 905,106
     - 908,818
     - 911,262
     - +0.252 ns
   * - hold margin 0.05 ns, early setup margin 0.3 ns
     - 868,307
     - 904,850
     - 906,240
     - 908,398
     - +0.246 ns
   * - hold margin 0.05 ns, placement keeps none of its repairs
     - 865,431
     - 902,599
     - 41 overflows in three gcells
     - not routed
     -
   * - the same, with slack spent for area
     - 861,377
     - 908,443
     - 915,485
     - not routed
     - -0.025 ns on global routes
   * - the same, synthesis buffers removed before placement
     - 864,313
     - 902,936
     - 910,611
     - 912,542
     - -1.048 ns

Without its own repairs, placement's ``repair_design`` put back 2,603 buffers in 1,470 nets for
slew, fanout and capacitance, so those repairs were needed. Spending slack for area lost the
clock. The hold margin of 0.05 ns was the one change that paid, and the early setup margin of
0.3 ns gave another 2,900 um2 on the 1,950 um lane.

Release 2.0 now takes a hold margin of 0.05 ns at both levels. The floorplan's 10 um steps gave
the lane either 1,950 um or 1,940 um, where it filled 68.1% of its rows (913,541 um2), over the
floorplan check's 68%, so the lane's width and the spine's height now go in 5 um steps. At
1,945 um the early setup margin of 0.3 ns missed setup by 0.114 ns on extracted wires, at
``u_ifft.g_stage[0].u_bf2.out_re[5]``: an ``sg13g2_a221oi_1`` at a slew of 0.637 ns drove a pair
of inverters, with 0.34 ns of clock skew between stage 0's BF-I and BF-II output registers. The
margin stays at 0.4 ns. The 1,945 um lane then routed with 910,618 um2 of cells, 67.7% of its
rows and 66.7% of the core less the macros, +0.255 ns and +0.048 ns in the flow, with 904 hold
cells against 2,222.

At the top the hold margin took the spine's routed cells from 697,425 um2 to 651,731 um2. With
the growth of 1.20 the spine was 320 um high and filled 66.3% of its rows but only 63.5% of its
placeable area, under the plan's 64%. With a growth of 1.18 and 5 um steps it is 315 um:
653,416 um2 of cells, 67.7% of the rows and 64.9% of the placeable area, +0.177 ns and +0.082 ns
in the flow. The die is 3,915 x 2,375 um (9.30 mm2), 0.9% less than before the third attempt.

Release 2.0's 9.0 mm2 stays open after the three attempts. The lane's flops alone are over half
of its routed cells: 5,212 scan flops and 3,384 plain segment taps take about 500,000 um2 on the
release layout before this attempt, and the delay lines that hold most of them are flops by the
plan's memory map. Reaching 9.0 mm2 would need the lane 63 um narrower, 64,000 um2 of rows or
42,000 um2 of routed cells at 66%. The constant-coefficient products of the last twiddle stage (about
20,000 um2 in synthesis) were not made.

Timing
------

Sign-off's whole runs (slow corner with OCV for setup, fast corner for hold) and the own flat
sessions through the lanes (``make layout-checks-v2``):

=============================  ===========  ==========================  ===========
figure                         release 1.2  release 2.0, first layout   release 2.0
=============================  ===========  ==========================  ===========
lane setup slack               +0.097 ns    +0.325 ns                   +0.345 ns
lane hold slack                +0.044 ns    +0.048 ns                   +0.050 ns
top setup slack                +0.179 ns    +0.137 ns                   +0.200 ns
top hold slack                 +0.091 ns    +0.132 ns                   +0.079 ns
flat setup slack (func)        +0.011 ns    +0.056 ns                   +0.195 ns
flat hold slack (func)         +0.045 ns    +0.048 ns                   +0.050 ns
=============================  ===========  ==========================  ===========

The review of release 1.2 found the lane's worst path ending in an ``sg13g2_a221oi_1`` at
1.20 ns of slew. Release 2.0's lane flow holds data nets to 0.6 ns in every repair. The flow and
sign-off agree on the lane's worst path (stage 0 BF-II, ``u_ifft.g_stage[0].u_bf2.out_re[3]``),
where the last gate is an ``sg13g2_a221oi_1`` driving 4.4 fF at a slew of 0.20 ns. The flow
reads +0.255 ns and sign-off +0.345 ns: the data arrives 0.067 ns later in the flow, spread over
the path's gates, and the capture side is 0.023 ns earlier. The flow's extraction with its
scaled rules gives the path's nets a little more capacitance than sign-off's, so the flow stays
on the safe side. The top's hold slack fell with its hold margin of 0.05 ns, and stays above
the margin.

Clock tree
----------

From the own tree report on the routed layouts (``clock-tree-report``, slow corner, register
clock pins) against release 1.2's (``runs/clock_boundary.rst``):

==================  ==============================  ==============================  ==============================
tree                release 1.2                     release 2.0, first layout       release 2.0
==================  ==============================  ==============================  ==============================
lane cells          370 buffers, 2,243 inverters,   293 buffers, 2,037 inverters,   296 buffers, 2,029 inverters,
                    67 clock gates                  81 clock gates                  81 clock gates
lane levels         22                              25 to 29                        23 to 28
lane insertion      1,889 to 2,485 ps               2,375 to 2,862 ps               2,126 to 2,552 ps
top cells           3,069 buffers, 86 clock gates   3,142 buffers, 86 clock gates   3,277 buffers, 86 clock gates
top insertion       3,399 to 4,305 ps               4,460 to 4,674 ps               4,272 to 4,533 ps
==================  ==============================  ==============================  ==============================

The lane's tree has about 290 cells fewer than release 1.2's, but the fourteen new clock gates
each start a subtree of their own, and the tree builder balances those against the rest. In the
first layout the insertion delay grew by about 400 ps. In the final one it is 67 to 237 ps over
release 1.2's; we did not trace which of the third attempt's changes shortened it. The top's
tree delays the spine's registers to match the lanes. The power of the lane's clock network
still fell from 14.4 to 10.2 mW, since most leaves behind the ring gates are stopped.

The cluster diameter was judged at the clock-tree stage on release 1.2's placement, one run
each (``flow/lib/run_cts.tcl``, 4 threads):

=======================================  ==========  ======  ====================  ========
setting                                  tree cells  levels  latency (ps)          skew ps
=======================================  ==========  ======  ====================  ========
60 um (release 1.2)                      2,613       22      2,019 to 2,184        165
120 um                                   2,021       25      2,007 to 2,174        166
120 um, buffers only, buf_16 root        2,053       27      3,387 to 3,535        147
120 um, -load_ratio 1.0                  2,049       30      2,912 to 3,158        247
120 um, no insertion delay               2,073       33      1,163 to 2,223        1,060
180 um                                   2,107       31      2,250 to 2,367        118
=======================================  ==========  ======  ====================  ========

At 60 um, 581 of the 2,613 tree cells drove three loads or fewer, against 85 of 2,021 at 120 um.
The tree builder kept 22 to 25 levels in every trial, and we did not find a setting that shortens
the insertion delay without more skew.

What failed on the way
----------------------

- The first lane of release 2.0 (1,930 um, release 1.2's settings) stopped at global routing
  with 41 overflows in three gcells, one track over each, beside the stack's middle pair and at
  a cluster of the new clock gates. With no routing capacity held back (5% before) global
  routing had no overflow and detailed routing closed with no violation.
- That lane then missed setup by 0.393 ns on extracted wires (+0.303 ns on global routes): an
  ``sg13g2_a221oi_1`` drove 58 fF into ``u_ifft.g_stage[0].u_bf2.out_re[9]`` at a slew of
  1.19 ns, and the repair on extracted wires declined every step for its area (the finding of
  the release 1.2 review). Holding data nets to 0.6 ns in the repairs buffered it (0.20 ns
  slew), and the miss fell to 0.111 ns, now from 0.385 ns of clock skew between the stage-0
  BF-I and BF-II output registers. A setup margin of 0.4 ns before routing, instead of 0.15,
  closed it (+0.160 ns in the flow). A trial with 0.3 ns and a 0.5 ns slew limit ended at
  -0.040 ns with one point more utilization.
- With the growth of release 1.2 (1.04) the 1,930 um lane filled 68.8% of its rows after
  routing, over the floorplan check's 68%; the review found it (PR-1). Routed cells fell only
  8,668 um2, against 27,000 um2 planned, because the new segment heads are scan flops, the slew
  limit and the margin added buffers, and the clock tree kept 2,253 cells.
- The whole run of the 1,930 um lane passed 29 checks (setup +0.237 ns, hold +0.052 ns,
  77.8 mW) and failed only ``record``, since ``runs/signoff.csv`` had no row for the new
  configuration yet; the next runs were made with ``--record``.
- The first whole run of release 2.0's top started beside the lane's and failed ``levels`` and
  the power goal, because the lane's report did not exist yet when it was read. ``make signoff``
  runs the lane first.
- Release 2.0's first top left a ``sg13g2_buf_1`` from setup repair driving lane 2's
  ``scan_en`` with the spine's flops, which sign-off read at 0.82 ns against the lane pin's
  0.59 ns limit (``electrical``). A 0.5 ns data-slew limit in the top's repairs passed the
  lane 2 pin but then ``test_mode`` at lane 0 read 0.74 ns: case analysis holds both nets
  constant in the flow, so the timer gives them no slew and no repair sees them. Sizing every
  one- or two-drive buffer on a lane input up to four drives (43 to 51 buffers) still left lane
  2's ``scan_en`` at 0.66 ns. The top now gives each lane's ``scan_en`` and ``test_mode`` a
  ``sg13g2_buf_8`` of their own beside the pin in place of the sizing, and ``electrical``
  passes. The
  slew limit itself added 1,940 buffers and left 69.0% of the spine's rows filled, so it was
  taken out.
- The spine then filled 69.2% of its rows, over the floorplan check's 68%, because the repair
  on extracted wires added 2,172 buffers for its 0.25 ns margin. At 0.20, 0.15 and 0.10 ns it
  added 1,797, 1,420 and none, which left 68.5%, 67.9% and 66.0% of the rows filled; at 0.10 ns
  the spine's placeable area (the plan's measure) was only 63.5% full. The top keeps 0.15 ns
  (67.9% of the rows, 65.3% of the placeable area). CI on commit 298441b failed this step
  alone (``floorplan-check-v2``), the other nine passed.
- To see what holds the lane's routed area, the 1,950 um lane was laid out once more with a
  0.8 ns data-slew limit (working build at 55f9258, not adopted): 917,154 um2 of routed cells
  against 918,110 um2, +0.250 ns in the flow. The slew limit costs about 1,000 um2; the rest of
  the gap to the plan lies in the scan heads, the setup repair (5,882 rebuffer cells) and the
  clock tree.
- The unit benches of the top's units (picker, configuration ring, spectrum path) predate the
  ports that releases 1.1 and 1.2 added, so the picker's bench does not build on release 1.2's
  RTL; they run on release 1.0's RTL only.
- A first change to ``flow/v2.mk`` made a running build copy the tree again under it, and the
  lane's layout stopped with a missing script. The copy is now made beside the old one and
  swapped in.

Release
-------

Release 2.0 is commit 7336115, whose clean checkout ran ``make signoff``, with the checks,
documents and records of the commits after it, which do not change the layouts. It changes the
lane's RTL through ``eco/rtl_2_0.patch`` (ring lines, three-multiplier products), the layout
settings of both levels through ``eco/layout_2_0.patch``, and the instance map through
``eco/instance_map_2_0.patch``; ``rtl/`` and release 1.2's bench stay as they were, and
releases 1.0 to 1.2 still rebuild with their checksums.

Signed off: release 2.0's lane (SIGNOFF PASS, and PASS under the release bars). Release 2.0's
top passes all 29 checks but the goals, where the die area stays open (9.30 mm2 against
release 2.0's 9.0 mm2 and the specification's 7 mm2), so the block is not signed off. Met: block
power 332.2 mW (goal 390 mW), lane power 77.5 mW (goal 92 mW), 6.51 ns at every level and flat,
hold, the lane's pins within the 400 um reach, 66% utilization within 2 points at both levels
and both measures, full scan, TopMetal2 spacing, the IR-drop shares, report latency and pass
spacing as in release 1.2, and the bench, its gate-level runs and the sky130 netlist on the
bench. New in this release's checks: the 8-root hold after a cut (LR-7, ``hold8-v2``), the
status copy's age (``status-age-v2``), and the picker's and the spectrum path's benches on
release 2.0's RTL.

Open or not run:

- die area, after three attempts at the cause (the products, the clock clusters, the layout's
  own additions): 9.30 mm2 against release 2.0's 9.0 mm2 and the specification's 7 mm2. The
  constant-coefficient products of the last twiddle stage (about 20,000 um2) were not made.
- the clock insertion delay grew against release 1.2 at the lane's registers (about 400 ps in
  the first layout of release 2.0)
- the kit's extra DRC rules on release 2.0's top: one M2.c1 marker inside the kit's two-port
  SRAM layout, as in releases 1.0 and 1.1 (``drc_extra_rules`` in signoff/pending)
- LR-2 (contention latency up to 4,702 cycles)
- the status copy: the interface document and the plan gave it as at most 240 ns old, while
  the RTL gives up to 347 ns (nine ``ring_clk`` cycles less two ``core_clk`` cycles). The
  documents now give 347 ns, which ``status-age-v2`` measures (346.98 ns). Two weaknesses of
  the RTL came with it and stay: after a ring reset the first copy shows the counters from when
  the reset began, however long it lasted (the documents now say so), and during a core reset
  the core reloads the copy at every edge while the ring may take it, so in silicon one capture
  near a core reset could mix bits of the old and the cleared counters (simulation can't show
  it; 42 of 20,000 simulated resets had a take within 0.5 ns of a reload)
- in 8-root mode a second pass that follows a guarded first owed frame starts 1,026 cycles after
  it, not 1,024, once an occasion (``unit-spec-path-v2`` expects it)
- the simulator's build options hide a port left open in the unit scripts other than the two v2
  benches (an open input reads as 0); release 1.0's spectrum-path bench built that way on
  release 1.1's RTL, and the v2 benches fail the build instead
- mutant survivors: in the lane 21 and 99, at the sites of release 1.2's lane survivors 22 and
  98 (``pdp_accum.sv`` line 432, ``reset_sync.sv`` line 12), and at the top 2, at release 1.2's
  top survivor 2 (``pdp_readout.sv`` line 56); release 1.2's top survivor 8 no longer survives.
  The reasoning for each is in tb/README.rst
- density rules and the stricter antenna deck were not run
