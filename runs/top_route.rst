Top clock tree and routing
==========================

The top was taken from placement through the clock tree, global and detailed routing, the
repair on extracted wires and the GDS merge with the routed lane's views and GDS. It meets
setup and hold at both corners with no router violation. Its clock tree is not the planned
H-tree: the builder's own tree from a hand-placed trunk balanced the lanes, and the H-tree
did not.

Clock tree
----------

``core_clk`` enters on the north edge at the channel, which holds no rows, and the port's
driver carries it down the channel to a trunk buffer at the spine's north edge below the
channel, next to the four lanes' clock pins. The lanes' timing views give their insertion
delay as clock tree paths of 2.15 to 2.34 ns at the slow corner.

The first build followed the plan: branch buffers a quarter of the die width either side of
the centre, four taps an eighth further in and out, every register, clock gate, SRAM and
lane clock pin moved to its nearest tap, and the tree builder given the tap nets, the
clock gates' outputs and ``ring_clk`` as separate nets. The builder balanced each net on its
own, so the taps' trees ended 0.6 to 1.4 ns after the trunk and a tap's lane pins 2.4 ns
before its registers:

.. code-block:: text

   Clock net "clock_tap_west_inner" has 60 sinks.
   Latency 228.8 - 2611.8 ps, skew 2383.0 ps
   Clock net "clock_tap_west_outer" has 426 sinks.   Latency 600.4 - 616.0 ps
   Clock net "clock_tap_east_outer" has 531 sinks.   Latency 1416.2 - 1453.5 ps
   timing cts: wns -0.991 ns, tns -227.592 ns, hold 0.100 ns, utilization 82.8%

Hold repair across the lane hops filled the spine to 83%. With the trunk alone and the
builder growing one tree from it, the lanes' clock pins are reached first and the spine's
registers about 2 ns later, which matches the lanes' insertion delay:

.. code-block:: text

   Clock net "core_clk" has 6192 sinks.
   Created 2797 clock buffers.
   Max level of the clock tree: 21.
   Latency 1637.0 - 3367.0 ps, skew 1730.0 ps (lane clock pins to registers)
   By the timer the registers of core_clk lie 669.5 ps apart, over all ways and edges
   Clock net "ring_clk" has 305 sinks.  Latency 1714.8 - 1775.6 ps, skew 60.8 ps

The 670 ps is the timer's spread over the spine's registers and the lanes' registers seen
through their views, derates included.

Routing
-------

Signals use Metal1 to TopMetal1, and TopMetal2 carries only the grid. Before the global
route an antenna diode is placed beside every lane input pin and beside every gate that a
lane output drives (588 diodes), since the lane's abstract has no antenna values. The
spine's height and the buffer SRAMs' places were set by the global route (see the record on
the spine height). 7.6 mm of signal wire runs on TopMetal1, most of it in the channel.
The global route kept 5% of Metal1 to Metal5 back; at 10% one gcell at the east lanes' pin
span was one track over.

Results
-------

From ``make``, die 4,245 x 2,410 um with a 350 um spine. Slow corner for setup, fast corner
for hold, 5% derates; wires estimated up to the global route and extracted in the final
stage. The lanes are timed by their views, so paths inside them are left out. Run times are
wall clock on eight threads.

=========================  ==========  ==========  ============  ==============
figure                     place       cts         global route  final (routed)
=========================  ==========  ==========  ============  ==============
worst setup slack          +0.582 ns   +0.423 ns   +0.437 ns     +0.333 ns
total negative slack       0           0           0             0
worst hold slack           -0.434 ns   +0.100 ns   +0.101 ns     +0.100 ns
global-route overflow      --          --          0             --
router violations          --          --          --            0
antenna violations         --          --          --            0
cell area                  0.568 mm2   0.607 mm2   0.621 mm2     0.621 mm2
utilization                46.8%       50.0%       51.2%         51.1%
run time                   14 s        25 s        62 s (route)  39 s
=========================  ==========  ==========  ============  ==============

Signal wire is 2.33 m, none of it on TopMetal2. The GDS merge took 22 s.

Wider lanes
-----------

With the lane at 2,220 x 1,030 um the die became 4,465 x 2,410 um, and the buffer banks moved
with the lanes' pin span. Runs from ``make`` (eight threads) and from copies of the tree at four
threads, on the same synthesized netlist; slack from the flow's own estimates as above.

=============================================  ==========  =========  ==========  ===========
run                                            setup (gr)  over (gr)  router DRC  final setup
=============================================  ==========  =========  ==========  ===========
density 0.72                                   +0.486 ns   3          --          --
density 0.60                                   +0.513 ns   3          --          --
hop fences, 50% full, 40 um margin (trial)     +0.395 ns   207        --          --
hop fences, 80% full, no margin (trial)        --          1          --          --
Metal1-Metal5 adjustment 0 (trial)             +0.526 ns   0          0           --
soft bands beside the banks, 15 um             +0.454 ns   0          0           +0.495 ns
=============================================  ==========  =========  ==========  ===========

At density 0.72 and 0.60 the same three gcells were over: two at the east bank's pin edge
(one track over a capacity of one), and one at its south-west corner (18 tracks on 16). The
router's message also carries the script's line number (41), which an earlier table took for
the overflow; it was 3 gcells. Both capacities are after the 5% that the global route keeps
back, and the router noted free tracks in all of them.

Two causes were read from the routes. First, lane 1's hop registers for ``pdp_data`` stood up
to 550 um east of the lane's pins, under bank 2, so their wires climbed over the bank on
TopMetal1 through the bank's pin edge. Second, the spine's logic packed against the banks'
halos, so the wires along the bank's west side had no room. Exclusive fences for the hops
beside each lane's pins (the plan's "the top registers its side next to the lane") moved the
pickers' wires instead: 962 nets crossed x = 1,500 um under bank 1, where the spine has about
900 horizontal tracks, and 207 gcells overflowed. The fences were dropped. A soft placement
blockage 15 um wide beyond the halo under and beside each bank (``block_buffer_band``) keeps
the pin edges and corners clear; the global route then had no congested gcell with the 5%
kept back, and detailed routing closed without a violation. Taking the 5% away also routed
clean, but leaves less room for pin access, so the soft bands were kept.

=========================  ==========  ==========  ============  ==============
figure                     place       cts         global route  final (routed)
=========================  ==========  ==========  ============  ==============
worst setup slack          +0.536 ns   +0.480 ns   +0.454 ns     +0.495 ns
total negative slack       0           0           0             0
worst hold slack           -0.453 ns   +0.100 ns   +0.101 ns     +0.100 ns
global-route overflow      --          --          0             --
router violations          --          --          --            0
utilization                44.6%       48.5%       49.9%         49.7%
run time                   12 s        16 s        30 s (route)  18 s
=========================  ==========  ==========  ============  ==============

The lanes' hop registers stay where placement puts them: in the final layout each hop's cells
reach 690 to 1,190 um from its lane's pin span (listed under Open).

Extraction and the final ECO
----------------------------

The top's first whole sign-off run on this layout failed electrical: 59 pins over the slew
limit (constant and scan-enable nets behind single buffers, up to 3.65 ns against 2.507 ns) and
``u_lane1/scan_out[6]`` at 432 fF against 300 fF. The flow had read none of it, because its
extraction never reached the timer: ``report_net`` showed 0.000 wire capacitance on a 2 mm net
(tools/README.rst). The flow now reads the extraction back through SPEF, scaled by 1.12 at the
slow corner and 0.88 at the fast one as sign-off scales the kit's nominal rules, and the routed
repair runs repair_design first. The lane was rebuilt the same way (its views too).

With the new lane views one gcell in a TopMetal1 strap's column stayed one track over at 5%
kept back; without the reserve the global route had no congested gcell.

Sign-off's equivalence then found the 32 lane scan inputs driven by live chain flops where the
RTL ties them low, and three constant-net pins 3% over the slew limit. The top's scripted ECO
(``flow/shorebird_prach/eco.tcl``, on the routed database) gates each lane scan input with the
lane's own scan enable and repairs design rules once more with 10% in hand. Sign-off with
``--only`` structure, equiv, crossings, rtl, electrical, parasitics and slack then passed:
setup +0.283 ns, hold +0.118 ns (``--out`` outside the tree, on commit 971442f).

=========================  ==========  ==========  ============  ==============
figure                     place       cts         global route  final (routed)
=========================  ==========  ==========  ============  ==============
worst setup slack          +0.583 ns   +0.353 ns   +0.316 ns     +0.253 ns
worst hold slack           -0.448 ns   +0.100 ns   +0.100 ns     +0.120 ns
global-route overflow      --          --          0             --
router violations          --          --          --            0
utilization                44.6%       48.0%       49.3%         52.3%
=========================  ==========  ==========  ============  ==============

The routed repair added 1,275 buffers for setup and 2,928 hold buffers on the extracted wires.

Open
----

- The planned H-tree is not built. An H-tree would need its taps balanced against each
  other and against the lanes' insertion delay by hand (delay at the taps), which was not
  tried.
- The spine's tree is 21 levels deep, mainly to wait about 2 ns for the lanes' trees.
- The trunk is not held to TopMetal1 in the channel; the router chose its layers.
- The margin of 0.25 ns kept on extracted wires was reached at the lane (+0.156 ns) only in
  part, and the top was not run through sign-off's timing.
- The hop registers are placed by their connections, up to 1,190 um from their lanes' pins,
  against the plan's "the top registers its side next to the lane"; the hop paths still meet
  timing in the flow. Fences for them overflowed the spine (section Wider lanes).
- Not checked here: KLayout DRC, LVS and the stricter antenna deck on the top's GDS, IR drop,
  TM2.bR spacing, and flat timing through the lanes.
