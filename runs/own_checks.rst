Own checks on the final layouts
===============================

The project's own checks (tests/checks, tests/xcheck, tests/sky130; each described and seen to
fail in its folder's README). The layout checks ran inside ``make signoff`` on a clean checkout of
commit 3d1f55b, on the layouts that its whole sign-off runs passed; that checkout rebuilt both
final DEF files with the same MD5 sums as the working build (4f214303... for the lane,
7ae35871... for the top) at the default eight threads. The four-state check and the sky130
netlist bench ran on commit 010c32d, whose RTL and bench are those of 3d1f55b.

==========================  ======================================================  ========
check                       result                                                  status
==========================  ======================================================  ========
scan shift, lane            8 chains of 1,092 to 1,093 flops, 1,349 cycles          pass
                            shifted, every bit out after its chain's length
scan shift, top             8 chains through the spine and lanes 0 to 3, 5,707      pass
                            cycles shifted
flat timing, func, slow     setup +0.294 ns, hold +0.236 ns; lane boundary          pass
                            paths setup +1.027 ns, hold +0.876 ns
flat timing, func, fast     setup +2.003 ns, hold +0.114 ns                         pass
flat timing, shift          setup +17.628 ns (slow), hold +0.114 ns (fast)          pass
clock skew                  every clock reaches its registers at every level in     pass
                            the four sessions
TopMetal2 spacing (TM2.bR)  120 TopMetal2 shapes on the top's GDS, widest 4.00 um,  pass
                            none wider than 5 um
utilization, lane           66.8% of the placeable area, target 66 +/- 2            pass
utilization, spine          50.5%, target 66 +/- 2                                  miss
four-state outputs (RTL)    48,589 core edges and 7,912 ring edges after reset,     pass
                            no control output unknown
sky130 netlist bench        all twelve runs pass on the sky130 netlist of the top   pass
                            (four-state), synthesized from the same RTL
==========================  ======================================================  ========

Flat timing reads both netlists with the flow's extraction of each level (the lane's once for
each of the four copies). The spine's utilization miss is listed in signoff/pending as
``spine_utilization``: its rows are sized by the routing strip under the buffer SRAMs rather
than by its cells (runs/top_place_spine.rst).

Coverage and mutants are the sign-off command's own checks, in the whole runs: both passed at
both levels. The survivors (lane 22 and 98, top 2, which is the earlier top 3) are in
runs/signoff_prach_lane.txt, runs/signoff_shorebird_prach.txt and tb/README.rst.

A stricter antenna deck was run once on the top's GDS as a probe, not as a project check: the
kit's ``antenna.drc`` edited so that a driver joined only through a higher metal does not count
as a diode (the edit that the sign-off command's closing notes give; the edited deck is not kept
in the repository). KLayout ran from 17:12 to 18:30 on the GDS of the top of commit 971442f, an earlier layout, and wrote
a report with 31 rule categories and no violation. Its exit status was not kept, so this is not
claimed as a passed check.
