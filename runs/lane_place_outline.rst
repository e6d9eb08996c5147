Lane placement against the planned outline
==========================================

The first synthesis of the complete lane RTL was placed in the planned outline of
1,500 x 1,000 um and did not fit. A trial outline of 2,150 x 1,000 um placed and met setup
at the slow corner.

Synthesis
---------

Synthesis at the slow corner (1.08 V, 125 C) with the technology LEF, registers kept as
written and no scan flops gave the following for two netlists, before and after a round of
RTL edits:

============================  ==========  ==========  ==============
item                          first       second      plan estimate
============================  ==========  ==========  ==============
standard cells                53,945      54,115      28,000
standard-cell area            0.851 mm2   0.853 mm2   0.55 mm2
flops                         8,742       8,742
clock gates                   67          67
SRAMs                         6           6           6
worst setup slack (estimate)  -0.98 ns    -0.93 ns
============================  ==========  ==========  ==============

By unit, from synthesis runs of each unit alone shortly before the first netlist: ``ifft_1024`` 38,900 cells
(0.596 mm2, 5,939 flops), ``pdp_accum`` 6,500, ``conj_mult`` 4,300, ``zc_gen`` 2,600,
``pdp_readout`` 1,200 and ``lane_hop`` 900. The IFFT holds 70% of the lane's cells.

Placement
---------

The scan swap adds 14.5 um2 to each of the 8,742 flops, which brings the cell area to
about 0.98 mm2 before placement. The planned outline leaves 0.85 mm2 of rows once the
six SRAMs and their 5 um keep-outs are cut out, so global placement of the first netlist
stopped at a utilization of 115.3%.

At 66% the lane needs 1.48 mm2 of rows. With the SRAM stack unchanged and the height held
at 1,000 um, every extra micron of width adds 987 um2 of rows, which gives a width of about
2,150 um. That outline placed both netlists (``FLOW_LANE_WIDTH=2150 make place-lane`` for
the second):

==========================  ================  ================  ================
figure                      1,500, first      2,150, first      2,150, second
==========================  ================  ================  ================
utilization (global place)  115.3% (stopped)  65.7%             65.8%
utilization after repair    --                68.6%             68.5%
worst setup slack           --                +0.249 ns         +0.278 ns
total negative slack        --                0                 0
worst hold slack            --                -0.684 ns         -0.674 ns
scan chains                 --                8 of 1,092-1,093  8 of 1,092-1,093
==========================  ================  ================  ================

The worst setup paths, with ideal clocks, 5% derates and 0.2 ns uncertainty:

.. code-block:: text

   first netlist
   u_ifft.g_stage[1].u_bf1.u_delay.g_macro.u_line.u_ram.u_macro
     -> u_ifft.g_stage[1].u_bf1.u_delay.g_macro.u_line.captured[17]    +0.249
   u_zc_gen.root_im[1] -> u_conj_mult.re_im[30]                         +0.283
   u_pdp_accum.g_bank[1].u_sram.u_macro -> u_pdp_accum.g_bank[1].data_flop[17]  +0.291

   second netlist
   u_ifft.g_stage[1].u_bf1.u_delay.g_macro.u_line.u_ram.u_macro
     -> u_ifft.g_stage[1].u_bf1.u_delay.g_macro.u_line.captured[16]    +0.278

   second netlist, placed again after a fix to the stitch script
   u_pdp_accum.g_bank[0].u_sram.u_macro -> u_pdp_accum.g_bank[0].data_flop[0]   +0.239

The SRAM read data (5.55 ns clock to output with the late derate) binds, as planned. The
hold misses are the SRAMs' own hold times on their data and address pins (0.93 ns at the
slow corner), for example ``write_data[2]`` into ``u_ifft.g_stage[0].u_bf2`` at -0.674 ns.
They are left for hold repair after the clock tree.

Outline from the cell area
--------------------------

The floorplan now sets the width from the synthesized netlist, each flop counted as its
scan twin, at the specification's 66%: the rows must hold 0.978 mm2 / 0.66 = 1.48 mm2, the
SRAM stack with its halo takes a column of the full core height less the rows of its pin
channels, and the logic area beside it grows with the width. With the 100 um profile channel
(see the record on the lane's routing) the lane is 2,110 x 1,030 um:

.. code-block:: text

   outline: cell area 977693 um2 with scan flops, 1481353 um2 of rows at 66%, width 2110 um
   timing place: wns 0.338 ns, tns 0.000 ns, hold -0.667 ns, utilization 66.7%

Early sign-off
--------------

The placed layout's DEF (``build/prach_lane/place.def``) was run through ``signoff run
signoff/prach_lane.toml --early``: lock, exceptions, constrained and sdc passed (36,388
timed endpoints, 79 s), placement is not applicable on this kit, and the verdict was
SIGNOFF PARTIAL, the best an early run gives.

Open
----

- The four lanes and the spine need a die of 4,245 x 2,410 um (10.2 mm2), over the
  specification's 7 mm2. The lane's cell count has to come down by about a third, mostly in
  the IFFT, before the planned outline can hold it.

.. image:: lane_place.png
