Delay-line taps as scan segments
================================

Almost half of the lane's 8,742 flops (4,064) are the taps of the IFFT's flop delay lines. The
scan swap replaced every one of them with its scan twin (sg13g2_dfrbpq_1, 48.99 um2, by
sg13g2_sdfrbpq_1, 63.50 um2). In shift the line's clock gate is open, because its test enable
is ``scan_en``, so each bit of a line already shifts from tap to tap. Only the first tap needs a
scan input.

Change
------

- ``block_scan_segments`` in the lane's ``setup.tcl`` names the lines' register arrays. The scan
  swap leaves taps 1 and up plain (3,840 flops), and the floorplan sizes the rows with them
  plain. The top sets nothing and is stitched as before.
- The stitch takes each bit of a line as one segment of the snake. The chain enters at tap 0's
  SCD and leaves at the last tap's Q. A segment counts its full length, and one that would
  overrun a cut waits while single flops fill the chain. There are 192 segments (32 bits of six
  lines, since the stage 4 line of depth 1 stays ordinary flops).
- The chain tracer of the floorplan check, which the scan shift check uses for the lengths,
  follows a plain flop on its D input.
- The plain taps are repaired for hold to a margin of 0.03 ns, and every other endpoint to
  0.1 ns as before (see Hold below).

Hold
----

The first routed trial kept the 0.1 ns hold margin for every endpoint. Hold repair after the
clock tree then found 4,142 endpoints and added 4,306 hold buffers, 3,789 of them on the D pin
of a tap, where the all-scan lane found 410. A tap reads the tap beside it behind the same
clock gate, but the two clock pins hang on different leaves of the gate's tree:

.. code-block:: text

   taps[9][5]/CLK   clock network delay        0.977
   taps[9][5]/Q                                1.090
   hold13301/X (sg13g2_buf_1)                  1.127   data arrival
   taps[10][5]/CLK  clock network delay        1.081
                    uncertainty, CRPR         +0.050 -0.099
                    library hold time         -0.018   required 1.013
                                               slack 0.114 (0.077 without the buffer)

Before repair the D pins of the 4,064 taps held 0.040 ns at worst, and 3,790 of them less than 0.1 ns.
These buffers took back about 40% of the saving, and the lane at its new width ended at 68.9%
utilization, over the 66 +/- 2 target. Sizing the rows for them (area growth 1.07, 2,180 um)
left the placed lane at 62.3%, under the target, and global routing overflowed one gcell,
where the flow stops.

The tap D nets are therefore held out of the repair with the 0.1 ns margin and repaired
afterwards with 0.03 ns, in both modes. The hold repair after the tree then added 526
buffers, none of them for a tap. The repairs after global routing and on extracted wires
put 27 taps behind a hold buffer.

Results
-------

Both columns were built with the same tools into separate build folders, the left one from the
branch's base (commit 44b7936). That build reproduces the recorded lane (1.099 mm2 of cells,
66.8% utilization). Setup is at the slow corner and hold at the fast corner, from the stage
timing reports (``place.timing.rpt`` and ``final.timing.rpt`` in ``build/prach_lane``).

=======================================  ====================  ====================
figure                                   all scan (44b7936)    segments
=======================================  ====================  ====================
die                                      2,220 x 1,030 um      2,130 x 1,030 um
die area                                 2.287 mm2             2.194 mm2
scan flops / plain flops                 8,742 / 0             4,902 / 3,840
cell area after placement                1,048,183 um2         986,790 um2
utilization after placement (rows)       64.5%                 64.3%
design area after placement (macros in)  1,619,610 um2         1,558,218 um2
cell area at final                       1,099,218 um2         1,036,964 um2
utilization at final (make utilization)  66.8%                 66.7%
design area at final (macros in)         1,670,646 um2         1,608,392 um2
hold buffers in the final netlist        2,181                 1,929
setup WNS at final                       +0.247 ns             -0.111 ns (TNS -0.226)
hold WNS at final                        +0.108 ns             +0.052 ns
chain lengths                            1,092 x 2, 1,093 x 6  1,092 x 2, 1,093 x 6
scan shift (make scan-shift-lane)        not run here          pass, 1,349 cycles
=======================================  ====================  ====================

The cells shrink by 62,254 um2 (5.7%) and the die by 4.1%. The first trial, which cut the chains
where each segment's middle fell, gave chains of 1,065 to 1,124 flops; the waiting rule
restored the all-scan lengths.

Setup does not close. Three endpoints of the stage 0 butterfly fail at final, on a path of 31
gates from the SRAM line's read flag whose capture clock arrives 0.21 ns before the launch
clock:

.. code-block:: text

   u_ifft.g_stage[0].u_bf2.out_im[15]$_DFF_P_/D   required 8.15   actual 8.26   slack -0.11
   u_ifft.g_stage[0].u_bf2.out_im[14]$_DFF_P_/D   required 8.15   actual 8.25   slack -0.09
   u_ifft.g_stage[0].u_bf2.out_re[7]$_DFF_P_/D    required 8.01   actual 8.04   slack -0.02

The path holds no delay-line tap. After global routing the lane's worst setup slack was
+0.231 ns (the base lane +0.348 ns), and the repair on extracted wires stopped with "Unable to
repair all setup violations". The first trial at the same width ended at +0.073 ns with its
worst paths in the same butterfly and the twiddle multipliers, so the narrower lane is the
likely cause, but no run has shown it.

Not checked
-----------

- Sign-off was not run on this lane, and the setup failure above is open.
- The tap hold slack after sign-off's own extraction. The flow's final extraction gives
  +0.052 ns.
- The top was not laid out with the narrower lane's views.
- The equivalence check of the new netlist.
- The scan shift check of the base lane in this comparison (its recorded run passed with the
  same lengths).
