SRAM read registers at their pins
=================================

The SRAMs' read data leave the macros 5.47 to 5.55 ns after the clock at the slow corner
with the late derate, so the capturing flop has about 0.4 ns left for wire and setup. After
timing-driven global placement these flops sat hundreds of microns from their macros,
pulled toward the logic that reads them, and the binding paths carried two large buffers
or an inverter pair (top netlist of 19,639 cells):

.. code-block:: text

   u_buffer.g_bank[2].u_sram.u_macro/A_DOUT[29]      5.473
   rebuffer2842/X (sg13g2_buf_16)  0.114 pF          5.650
   rebuffer6309/X (sg13g2_buf_16)  0.124 pF          5.890
   u_buffer.g_bank[2].captured[29]/D                 5.966   slack -0.023

The placement step now follows each ``DOUT`` net of every SRAM, through any buffers or
inverters, to its scan flop, and moves the flop and those cells to the row just outside the
pin before repair and legalization. It found all 256 read bits of the lane and all 128 of
the top. A first version that followed buffers only moved 218 and 128; the lane's profile
banks were reached through inverter pairs.

The comparison below holds the netlists fixed (lane 53,948 cells, top 19,805, both after
later RTL edits) and runs floorplan and placement with and without the step, lane at the
trial width of 2,150 um (``FLOW_LANE_WIDTH=2150 make place-lane views-lane place-top``):

=====================================  =============  =============
figure                                 without        with
=====================================  =============  =============
lane, worst SRAM read path             +0.239 ns      +0.446 ns
lane, worst setup slack                +0.239 ns      +0.397 ns
top, worst SRAM read path              +0.262 ns      +0.577 ns
top, worst setup slack                 +0.140 ns      +0.237 ns
total negative slack, both levels      0              0
utilization after repair, lane / top   68.5% / 68.0%  68.4% / 68.0%
=====================================  =============  =============

With the step the worst paths are logic paths in the RTL:

.. code-block:: text

   lane  u_ifft.g_stage[0].bf2_index[9] -> u_ifft.g_stage[0].u_bf2.out_im[14]       +0.397
   lane  bin_delay[3][23] -> u_conj_mult.im_re[30]                                   +0.419
   lane  u_ifft.g_stage[0].u_bf1.u_delay.g_two_macros.u_second.read_pending
           -> u_ifft.g_stage[0].u_bf1.out_im[14]                                     +0.420
   top   u_pass.record_read[0] -> u_picker.g_pair[1].u_pair.u_upper_c.max_value[14]  +0.237

Without it, the top's worst path was the same ``u_pass.record_read[0]`` fan-out into the
picker (+0.140 ns), so part of the top's gain there is placement noise; the SRAM read
paths gained 0.2 to 0.3 ns at both levels.

Not checked: whether the moved flops keep their places through clock tree synthesis and
hold repair, which were not run.
