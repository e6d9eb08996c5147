Lane clock tree and routing
===========================

The lane was taken from placement through the clock tree, global and detailed routing, a
repair on extracted wires and the GDS merge in the outline that its cell area sets
(2,110 x 1,030 um). The first global route overflowed in the profile pair's pin channel, and
the first routed layout missed hold into the profile SRAMs by 0.6 ns. The clock tree figures
below are from that first routed run. Both were fixed, and the
routed lane meets setup and hold at both corners with no router violation.

Clock tree
----------

One tree from ``core_clk`` through the 67 instantiated clock gates, with clusters of at most
eight sinks for the kit's fanout limit and a skew bound of 150 ps. The builder reported:

.. code-block:: text

   Clock net "core_clk" has 8752 sinks.
   Created 2852 clock buffers.
   Max level of the clock tree: 32.
   Latency 2204.9 - 2385.2 ps, skew 180.2 ps, largest slew at a register 99.9 ps
   core_clk reaches a clock gate or divider 873.3 ps before its last register.

The SRAM clock pins get the clock about 1.4 ns before the flops (0.93 against 2.2 to 2.5 ns),
which adds to the read paths' slack and takes from the paths into the SRAMs. After the tree
the SDC is read again, so the port budgets count from the mean arrival, and setup is repaired
at the slow corner and hold at the fast corner with 0.1 ns in hand. Hold is then repaired once
more under the shift mode's constraints, since the functional mode holds ``scan_en`` low and
leaves the scan paths without a hold check. ``scan_en`` reaches its loads through a tree of
1,549 buffers with a fanout of 8 at most.

Pin channel of the profile pair
-------------------------------

The SRAMs block Metal1 to Metal4, so every signal of a pair leaves its pin channel eastward on
Metal3 and Metal5. The 64-bit profile pair has about 280 such signals against about 160 for a
32-bit delay-line pair, and with the planned 60 um channel the global route overflowed there:

.. code-block:: text

   GRT-9010 1165 gcell edges exceed the adjusted capacity by 3214 tracks
   violation type: Horizontal congestion ... capacity:29 usage:45 congestion:16
   bbox = (748.8000, 180.0000) - (756.0000, 187.2000)

499 of the 574 congested gcells lay in that channel (x 300 to 800 um, y 100 to 190 um). The
profile channel was widened to 100 um, which makes the lane 1,030 um high, and the capacity
kept back on Metal1 to Metal5 for pin access went from 30% to 15%, and later to 10%, when
the first gcell of a pin channel at the west edge stayed one track over (the stack now also
stands 10 um clear of the core's west edge):

=================================  ===========  ===========  ===========
global route                       60 um, 30%   100 um, 30%  100 um, 15%
=================================  ===========  ===========  ===========
edges over the adjusted capacity   1,165        258          0
tracks over                        3,214        306          0
congested gcells in the report     574          170          0
=================================  ===========  ===========  ===========

After the repair on global routes two edges were over by one track each; detailed routing
ended with no violation.

Hold on extracted wires
-----------------------

The global-route estimate met hold with 0.1 ns in hand, but on the extracted routes the
profile SRAMs' data inputs missed by up to 0.6 ns at the slow corner, where the SRAM needs
1.03 ns of hold:

.. code-block:: text

   u_pdp_accum.g_bank[0].u_sram.u_macro/A_DIN[13]    2.84    2.23   -0.60 (VIOLATED)
   clock network delay (propagated)   1.593 launch, 1.864 capture
   library hold time                  1.032

The final stage now repairs setup and hold once more on extracted wires, routes the touched
nets again and refills the rows (``flow/lib/routed_repair.tcl``). It added 39 hold buffers.

Results
-------

From ``make`` in the outline of 2,110 x 1,030 um, on a netlist synthesized after later RTL
edits (0.977 mm2 with scan flops). Slow corner for setup, fast corner for hold, both with 5%
derates; wires estimated up to the global route and extracted in the final stage, after the
repair on extracted wires. Run times are wall clock on eight threads.

=========================  ==========  ==========  ============  ==============
figure                     place       cts         global route  final (routed)
=========================  ==========  ==========  ============  ==============
worst setup slack          +0.313 ns   +0.367 ns   +0.342 ns     +0.156 ns
total negative slack       0           0           0             0
worst hold slack           -0.682 ns   +0.100 ns   +0.100 ns     +0.100 ns
global-route overflow      --          --          0             --
router violations          --          --          --            0
antenna violations         --          --          --            0
cell area                  1.017 mm2   1.054 mm2   1.057 mm2     1.057 mm2
utilization                67.2%       69.6%       69.8%         69.8%
run time                   29 s        73 s        50 s (route)  29 s
=========================  ==========  ==========  ============  ==============

The tree of this run has 2,790 buffers in up to 30 levels, latency 2.01 to 2.19 ns and a
skew of 176 ps by the builder's count. The repair on extracted wires added 25 hold buffers.
Signal wire is 2.72 m, of which Metal3 carries 1.06 m, and nothing is routed above Metal5.
The GDS merge took 22 s and the three timing views 27 s.

Sign-off's own timing
---------------------

``signoff run signoff/prach_lane.toml --only slack,electrical,clocks,routing`` on that
routed lane passed electrical, clocks and routing, and failed slack on one endpoint:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.090272 ns (at least 0),
     u_ifft.g_stage[0].u_bf1.out_im[6]$_DFF_P_/Q to u_ifft.g_stage[0].u_bf2.out_re[6]$_DFF_P_/D
   figures: wire_length_um=2.719e+06 setup_slack_ns=-0.090272 hold_slack_ns=0.084818

The flow's own extraction gave +0.126 ns, so sign-off's parasitics are up to 0.22 ns slower
on this path. The repair on extracted wires now aims at 0.25 ns of setup slack, and reached
+0.156 ns by the flow's extraction, so the path may still miss at sign-off by about 0.06 ns
(not run again).

Open
----

- The tree is 30 levels deep with 2,790 buffers, and its insertion delay of about 2.1 ns
  becomes the lanes' clock tree path at the top. ``scan_en`` takes 22 levels of buffers,
  most of them hold buffers of the shift paths.
- Not checked here: KLayout DRC and LVS of the GDS, IR drop, and the sign-off timing with
  its own extraction.
