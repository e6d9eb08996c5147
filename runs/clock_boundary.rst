Clock trees and lane boundary
=============================

We ran the clock and boundary figures on the release layouts of commit 9b46655 (lane DEF
a87762f3..., top DEF f56e15f1..., the same files that a clean checkout of the commit rebuilt),
with ``make -k layout-checks THREADS=4``. No layout stage ran. The tables below keep those
figures. On the release layouts of commit 052eef8, whose lane is the same file and whose top
differs in its final repair only, the same checks passed again in ``make signoff`` on a clean
checkout. No slack or arrival below moved by more than 22 ps (the slow-corner hold through the
status pin, 1.061 to 1.039 ns; the profile outputs 0.878 to 0.859 ns), and the scan pins' wires
by up to 10 um (scan out 269 to 260 um at the nearest, scan in 3,373 to 3,363 um at the longest).
A first run of the same scripts on the earlier layouts (lane 4f214303..., top 7ae35871...) took
these times:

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
core_clk   lane alone                  8,452    2,091-2,445  354   944-1,098    155
core_clk   top flat, spine             6,202    3,955-4,171  215   1,698-1,801  104
core_clk   top flat, ``u_lane0``       8,452    3,659-4,013  354   1,614-1,769  155
core_clk   top flat, ``u_lane2``       8,452    3,613-3,967  354   1,608-1,763  155
core_clk   top flat, all               40,010   3,606-4,171  564   1,608-1,801  194
ring_clk   top flat, spine             304      1,705-1,718  14    766-778      12
=========  ==========================  =======  ===========  ====  ===========  ====

Lanes 1 and 3 lie within 10 ps of lanes 0 and 2. At the lane pins (func, slow corner) the top's
tree delivers the clock at 1,538 to 1,582 ps. The lane's view gives 1,912 to 2,301 ps of
insertion at that slew, while the lane alone measures 2,091 to 2,445 ps, about 160 ps more
(140 to 180 ps at the fast corner). The lane's latest register then clocks 144 to 188 ps before
the spine's latest one (27 to 32 ps at the fast corner), which the top's tree accepts as skew.

Lane boundary
-------------

Worst slack through the pins of each lane port class in the functional mode, in ns (lane in
parentheses), and the Manhattan distance and routed wire from each lane pin to its farthest
register in the top (to its farthest end where it reaches none), over all four lanes.

=================  ====  ==========  ==========  ==========  ==========  ===========  ===========
class              pins  setup slow  setup fast  hold slow   hold fast   distance um  wire um
=================  ====  ==========  ==========  ==========  ==========  ===========  ===========
broadcast in       50    3.945 (3)   5.419 (3)   1.116 (2)   0.366 (2)   11-135       18-173
configuration in   10    2.685 (1)   4.885 (1)   1.704 (0)   0.614 (0)   630-1,275    640-1,730
profile in         1     3.680 (0)   5.258 (0)   1.557 (2)   0.542 (2)   131-280      134-291
profile out        66    3.892 (0)   5.269 (0)   0.878 (1)   0.375 (1)   18-466       37-492
status out         1     4.175 (0)   5.362 (0)   1.061 (3)   0.457 (3)   76-706       87-714
reset in           1     1.271 (2)   2.714 (2)   1.103 (0)   0.403 (0)   1,283-1,615  1,324-1,652
scan out           8     1.338 (3)   2.700 (3)   1.544 (3)   0.650 (3)   269-1,601    274-1,605
scan in, test in   10    none        none        none        none        12-1,714     11-3,373
=================  ====  ==========  ==========  ==========  ==========  ===========  ===========

``pdp_head`` has no load in the top. The scan and test pins have no constrained path in the
functional mode; in shift every setup slack exceeds 16 ns and the hold figures are those above.
The broadcast registers sit within 135 um of the lane pins, as the port budget assumes, but the
configuration registers stand up to 1,275 um away, the status register up to 706 um and the
profile registers up to 466 um. Every data path through a lane pin still keeps at least 2.6 ns
of setup slack at the slow corner, and the reset and scan paths at least 1.2 ns.

Clock trees
-----------

Read from each level's routed DEF with its final SPEF of the corner. The top's skew includes the
lanes' insertion from their views.

==============  ======  =================================  ===========  ===========  =====  ===========  =====
tree            levels  cells                              sinks        slow ps      skew   fast ps      skew
==============  ======  =================================  ===========  ===========  =====  ===========  =====
lane core_clk   22      370 buffers, 2,243 inverters, 67   8,442 flops  1,889-2,485  596    791-996      205
                        clock gates                        10 SRAMs
top core_clk    26      3,069 buffers, 86 clock gates      6,198 flops  3,399-4,305  905    1,376-1,683  307
                                                           4 SRAMs
                                                           4 lanes
top ring_clk    8       61 buffers                         305          1,575-1,764  189    617-692      75
                                                           registers
==============  ======  =================================  ===========  ===========  =====  ===========  =====

At the top, ``core_clk`` passes eight buffers from the port (the port buffer, the trunk buffer
and the tree builder's first levels) before it reaches the four lane pins, and up to 18 more
before the spine's registers, most of which hang from cells at levels 24 and 25. The deep part
delays the spine's registers to meet the lanes' insertion. The lane's tree starts with four
inverters, and most of its 2,243 inverters drive the registers at its last four levels. The
skews in this table count the SRAMs' internal clock delay, which the registers' figures above
leave out.

Not checked
-----------

- The flat sessions read each level's nominal extraction at both corners, while the views and
  the tree report use the SPEF scaled for the corner. We did not find why the view's insertion
  is about 160 ps under the lane's own at the slow corner as well, where the scaling would work
  the other way.
- The tree report skips an antenna diode on the ``ring_clk`` port net. It does not give wire
  lengths per level, because the layout tool's Tcl interface returns no number for a net's
  routed length.
