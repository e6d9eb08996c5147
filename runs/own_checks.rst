Own checks on the final layouts
===============================

The project's own checks (tests/checks, tests/xcheck, tests/sky130; each described and seen to
fail in its folder's README). The layout checks ran as part of ``make signoff`` on a clean
checkout of commit 052eef8 (lane DEF a87762f3..., top DEF 2146deac..., the working build's MD5
sums); ``make floorplan-check``, ``make xcheck`` and ``make sky130-bench sky130-map`` ran on the
same checkout. The RTL is that of commit bcf7ee0.

==========================  ======================================================  ========
check                       result                                                  status
==========================  ======================================================  ========
scan shift, lane            8 chains of 1,055 to 1,056 flops (3,840 of them plain   pass
                            delay-line taps in segments), 1,312 cycles shifted,
                            every bit out after its chain's length
scan shift, top             8 chains through the spine and lanes 0 to 3, the        pass
                            longest 5,303 flops, 5,559 cycles shifted
flat timing, func, slow     setup +0.352 ns, hold +0.189 ns; lane boundary          pass
                            paths setup +1.268 ns, hold +0.859 ns
flat timing, func, fast     setup +1.893 ns, hold +0.044 ns                         pass
flat timing, shift          setup +16.585 ns (slow), hold +0.044 ns (fast)          pass
clock skew                  every clock reaches its registers at every level in     pass
                            eight sessions; figures in runs/clock_boundary.rst
lane boundary, clock trees  every figure read (runs/clock_boundary.rst)             pass
TopMetal2 spacing (TM2.bR)  no TopMetal2 line wider than 5 um has a neighbour       pass
                            within 5 um
utilization, lane           66.9% of the placeable area, target 66 +/- 2            pass
utilization, spine          64.6%, target 66 +/- 2                                  pass
floorplan, lane             every item but the pin reach: bc_data[0] ends 0.1 um    listed
                            beyond 400 um from the die-centre corner                miss
four-state outputs (RTL)    48,589 core edges and 7,912 ring edges after reset,     pass
                            no control output unknown
sky130 netlist bench        all twelve runs pass on the sky130 netlist of the top   pass
                            (four-state), synthesized from the same RTL
==========================  ======================================================  ========

Flat timing reads both netlists with the flow's extraction of each level (the lane's once for
each of the four copies). The lane's pin-reach miss is listed in signoff/pending as
``lane_pin_reach``: the flow's pin region starts exactly 400 um from the corner, where the pin
is centred.

Coverage and mutants are the sign-off command's own checks, in the whole runs: both passed at
both levels. The survivors (lane 22 and 98, top 2 and 8) are in tb/README.rst.

A stricter antenna deck was run once on the top's GDS as a probe, not as a project check: the
kit's ``antenna.drc`` edited so that a driver joined only through a higher metal does not count
as a diode (the edit that the sign-off command's closing notes give; the edited deck is not kept
in the repository). KLayout ran from 17:12 to 18:30 on the GDS of the top of commit 971442f, an earlier layout, and wrote
a report with 31 rule categories and no violation. Its exit status was not kept, so this is not
claimed as a passed check.
