Clock trees and lane boundary
=============================

We ran the new clock and boundary figures once on copies of both routed levels. Their final DEF
files have the MD5 sums of the layouts in runs/own_checks.rst (lane 4f214303..., top
7ae35871...), so they predate the top floorplan of commit 83eb3cf, and every figure below
belongs to those layouts. The commands were ``make flat-sessions``, then ``make -o flat-sessions
clock-skew``, ``make -o flat-sessions boundary-report`` and ``make clock-tree-report``, all with
``THREADS=4``. No layout stage ran.

=====================  ==========================================================  =========
step                   what ran                                                    time
=====================  ==========================================================  =========
parasitics             each level's DEF extracted with the flow's rules, at once   111 s
flat sessions          four flat sessions, then four of the lane alone             540 s
``clock-skew``         ``clock_skew.py`` on those logs and the lane's views        1 s
``boundary-report``    trace of the lane pins in the top's DEF and the table       8 s
``clock-tree-report``  four sessions (two levels, two corners) and the table       87 s
=====================  ==========================================================  =========

All three passed, that is, every figure was read. Each was then seen to fail on a bad input
(tests/checks/README.rst, section Failure demonstrations).

Clock insertion
---------------

Late rising arrival at the registers' clock pins in ps, from the flat sessions on the flow's
nominal extraction (the same for both corners). The shift mode gives the same figures, since
the trees are the same.

=========  ==========================  =======  ===========  ====  ===========  ====
clock      registers                   count    slow         skew  fast         skew
=========  ==========================  =======  ===========  ====  ===========  ====
core_clk   lane alone                  8,752    2,208-2,621  413   971-1,151    180
core_clk   top flat, spine             6,202    4,450-4,687  236   1,900-2,004  104
core_clk   top flat, ``u_lane0``       8,752    3,999-4,411  413   1,754-1,934  180
core_clk   top flat, ``u_lane2``       8,752    4,047-4,459  413   1,783-1,963  180
core_clk   top flat, all               41,210   3,999-4,687  688   1,754-2,004  250
ring_clk   top flat, spine             304      1,661-1,737  77    739-787      48
=========  ==========================  =======  ===========  ====  ===========  ====

Lanes 1 and 3 lie within 10 ps of lanes 0 and 2. At the lane pins (func, slow corner) the top's
tree delivers the clock at 1,787 to 1,843 ps. The lane's view gives 2,101 to 2,531 ps of
insertion at that slew, while the lane alone measures 2,208 to 2,621 ps, about 100 ps more (110
to 155 ps more at the fast corner). The lane's latest register then clocks 223 to 279 ps before
the spine's latest one (40 to 71 ps at the fast corner).

Lane boundary
-------------

Worst slack through the pins of each lane port class in the functional mode, in ns (lane in
parentheses), and the Manhattan distance from each lane pin to its farthest register in the
top (to its farthest end where it reaches none), least and greatest over all four lanes.

=================  ====  ==========  ==========  ==========  ==========  ===========
class              pins  setup slow  setup fast  hold slow   hold fast   distance um
=================  ====  ==========  ==========  ==========  ==========  ===========
broadcast in       50    3.598 (0)   5.229 (0)   1.267 (1)   0.446 (1)   12-114
configuration in   10    2.514 (1)   4.746 (1)   1.617 (0)   0.590 (0)   583-1,685
profile in         1     3.635 (0)   5.233 (0)   1.445 (1)   0.516 (1)   136-387
profile out        66    3.639 (2)   5.181 (2)   0.876 (2)   0.349 (2)   15-562
status out         1     3.420 (1)   5.112 (1)   0.970 (2)   0.390 (2)   155-903
reset in           1     1.245 (1)   2.653 (3)   1.276 (2)   0.504 (2)   1,312-1,675
scan out           8     1.027 (3)   2.582 (3)   1.528 (3)   0.653 (3)   209-1,575
scan in, test in   10    none        none        none        none        12-1,710
=================  ====  ==========  ==========  ==========  ==========  ===========

The routed wire from pin to register is at most 31 um longer than the distance for the
broadcast, configuration, profile and status pins (134, 1,703, 418, 572 and 914 um at most).
The reset, test and scan pins reach the top's ports and the scan gates, with up to 3,674 um of
wire. ``pdp_head`` has no load in the top. The scan and test pins have no constrained path in
the functional mode. In shift every setup slack exceeds 17 ns and the hold figures are those
above.

In these layouts the broadcast registers sit within 114 um of the lane pins, as the port budget
assumes, but the configuration registers stand up to 1,685 um away, the status register up to
903 um and the profile registers up to 562 um. Every boundary path still keeps at least 2.5 ns
of setup slack at the slow corner.

Clock trees
-----------

Read from each level's routed DEF with its final SPEF of the corner. The top's skew includes the
lanes' insertion from their views.

==============  ======  =================================  ===========  ===========  =====  ===========  =====
tree            levels  cells                              sinks        slow ps      skew   fast ps      skew
==============  ======  =================================  ===========  ===========  =====  ===========  =====
lane core_clk   23      388 buffers, 2,435 inverters, 67   8,742 flops  2,032-2,684  653    831-1,060    229
                        clock gates                        10 SRAMs
top core_clk    28      3,086 buffers, 86 clock gates      6,198 flops  3,815-4,888  1,073  1,512-1,885  373
                                                           4 SRAMs
                                                           4 lanes
top ring_clk    8       75 buffers                         305          1,556-1,805  249    606-699      93
                                                           registers
==============  ======  =================================  ===========  ===========  =====  ===========  =====

At the top, ``core_clk`` passes eight buffers from the port (the port buffer, the trunk buffer
and the tree builder's first levels) before it reaches the four lane pins, and up to 20 more
before the spine's registers, which hang from cells at levels 26 to 28. The deep part delays
the spine's registers to meet the lanes' insertion. The lane's tree starts with four inverters,
and most of its 2,435 inverters drive the registers at its last levels.

Not checked
-----------

- The final layouts of the current floorplan (commit 83eb3cf) were not run. The scripts read the
  build folder's final files by their usual names and will run on them unchanged.
- The flat sessions read each level's nominal extraction at both corners, while the views and
  the tree report use the SPEF scaled for the corner. We did not find why the view's insertion
  is about 100 ps under the lane's own at the slow corner as well, where the scaling would work
  the other way.
- The tree report skips an antenna diode on the ``ring_clk`` port net. It does not give wire
  lengths per level, because the layout tool's Tcl interface returns no number for a net's
  routed length.
