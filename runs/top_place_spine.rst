Top placement and the spine height
==================================

The top's RTL was synthesized with the lanes as black boxes and placed with lane
abstracts in the 2x2 arrangement. At the planned 260 um the spine could not hold the top's
cells with lanes of the planned width.

Synthesis
---------

The RTL changed between runs. The first netlist served the first three placements and the
second the last one:

============================  ==========  ==========  ==============
item                          first       second      plan estimate
============================  ==========  ==========  ==============
standard cells                20,009      19,639      22,000
standard-cell area            0.445 mm2   0.438 mm2   0.34 mm2
flops                         6,533       6,441
clock gates                   85          85
SRAMs                         4           4           4
worst setup slack (estimate)  -0.71 ns    -0.78 ns
============================  ==========  ==========  ==============

Flops make up half of the area (0.32 mm2), and after the scan swap the cells take about
0.53 mm2.

Placement
---------

Four placements were made, each with eight stitched chains, a lockup latch where chain 7
passes from the ring clock's flops to the core clock's, and the chains running through the
four lanes:

=================  ===============  ===============  ===============  ===============
figure             3,025 x 2,260    3,025 x 2,360    4,325 x 2,260    4,325 x 2,260
=================  ===============  ===============  ===============  ===============
top netlist        first            first            first            second
lane abstract      1,500 x 1,000    1,500 x 1,000    2,150 x 1,000    2,150 x 1,000
spine height       260 um           360 um           260 um           260 um
placeable area     0.55 mm2         0.84 mm2         0.87 mm2         0.87 mm2
utilization        100.3%, stopped  69.5%            67.6%            67.1%
worst setup slack  --               +0.393 ns        +0.045 ns        +0.224 ns
worst hold slack   --               -0.425 ns        -0.456 ns        -0.429 ns
=================  ===============  ===============  ===============  ===============

The first two used a lane abstract with the real ports but not the real lane's timing, so
their slack covers the top's own paths only. The last two used the trial lane's abstract and
timing views (see the lane's run record). The last one is
``FLOW_LANE_WIDTH=2150 make place-lane views-lane place-top``.

With 1,500 um lanes the spine needs about 375 um at 66%, which makes the die
3,025 x 2,375 um (7.18 mm2, over the specification's 7 mm2). With 2,150 um lanes the longer
spine holds the top at 260 um.

The worst setup paths of the last two placements are the buffer SRAMs' read data:

.. code-block:: text

   third
   u_buffer.g_bank[2].u_sram.u_macro -> u_buffer.g_bank[2].captured[22]   +0.045
   u_buffer.g_bank[3].u_sram.u_macro -> u_buffer.g_bank[3].captured[24]   +0.089
   fourth
   u_buffer.g_bank[1].u_sram.u_macro -> u_buffer.g_bank[1].captured[28]   +0.224
   u_buffer.g_bank[2].u_sram.u_macro -> u_buffer.g_bank[2].captured[17]   +0.233

The same command, run again after a fix to the stitch script that also re-placed the lane,
gave -0.023 ns (TNS -0.023 ns, utilization 66.9%) on one path:

.. code-block:: text

   u_buffer.g_bank[2].u_sram.u_macro -> u_buffer.g_bank[2].captured[29]   -0.023

So the buffer's read path swings by about 0.25 ns between placements. The capture flops
are now moved to the macros' pins, which gave +0.237 ns (see the record on SRAM read
registers).

Spine from the cell area and the routing
----------------------------------------

The floorplan now sets the spine's height. Its rows must hold the synthesized cells, each flop
counted as its scan twin, at the specification's 66% beside the four buffer SRAMs, plus the
5 um halos that keep the rows off the lanes: 253 um with the 2,110 um lanes. Routing then set
a floor. Every signal that runs along the spine passes below the buffer SRAMs on Metal3 and
Metal5, since the macros block the lower layers, and the global route (after the clock tree,
lanes from their placed views) overflowed there:

.. code-block:: text

   spine 260 um:  GRT-9010 1819 gcell edges exceed the adjusted capacity by 2722 tracks
                  974 of 1062 congested gcells at x 1000 to 1750 um, below banks 0 and 1

=======================  ========  ========  ========  ========  ========  ========  ========  ========
global route             260, 15%  260, 0%   300, 15%  350, 15%  300, 15%  300, 10%  350, 10%  350, 5%
=======================  ========  ========  ========  ========  ========  ========  ========  ========
strip below the SRAMs    121 um    121 um    170 um    220 um    170 um    170 um    220 um    220 um
SRAMs from the pin span  5 um      5 um      5 um      5 um      250 um    250 um    250 um    250 um
congested gcells         1,062     109       219       6         1         49        0, 1      0
=======================  ========  ========  ========  ========  ========  ========  ========  ========

The column heads give the spine height in um and the capacity kept back on Metal1 to Metal5.
The last three columns are ``make`` runs on later netlists with the lanes' routed views (the
350 um spine at 10% gave 0 and then 1 on two netlists); the others used the lanes' views
from the clock-tree stage. At 300 um the 49 congested gcells lay below the east pair, one to
three tracks over the adjusted capacity with free tracks left, and a trial detailed route of
that layout ended with no violation. The floorplan keeps a 220 um strip below the SRAMs
(spine 350 um) with 5% of the capacity kept back, and stands the two pairs 250 um clear of
the lanes' pin span, so that the spine's wires fan out to the lanes' pins over the full
height. The die is 4,245 x 2,410 um (10.2 mm2); at 300 um it would be 10.0 mm2.

Early sign-off
--------------

The placed layout's DEF (``build/shorebird_prach/place.def``) was run through ``signoff run
signoff/shorebird_prach.toml --early``: lock, exceptions, constrained and sdc passed (28,232
timed endpoints and 668 excepted, 35 s), placement is not applicable on this kit, and the
verdict was SIGNOFF PARTIAL, the best an early run gives.

Open
----

- The top's area over the plan (0.45 against 0.34 mm2) and the lane's (see its record)
  together put the die over 7 mm2 at 66%. Neither outline is final.
- The spine's rows are 47% full after placement, since routing, not the cell area, sets its
  height. Moving the buffer SRAMs off the spine's main wiring, or a spine of 300 um with
  detailed routing started on a global route one to three tracks over in 49 gcells, would
  give back up to 0.2 mm2.

.. image:: top_place.png
