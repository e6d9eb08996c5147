ECO: report latency that never waits on the source, and scan for the ECOs' registers
=====================================================================================

Release 1.2 is a second functional ECO, on release 1.1's final top database. It fixes ER-4
(design review): after an occasion's final pass, the two frames that push its last IFFT outputs
out of the lanes could be passes over a spectrum that the source had only begun, so a source
pause held the occasion's reports for as long as it lasted. It also puts the registers that the
ECOs add on the scan chains. The lanes did not change.

Failing cases on release 1.1
----------------------------

The new paused-source cases (``eco/bench_1_2.patch``, tb/README.rst section Paused source) run
in the ``gaps``, ``eightroot``, ``backpressure`` and ``core_reset`` runs. On release 1.1's RTL
every timed case fails, because the reports leave only when the source resumes, about 7,600
cycles after the timed beat; the other ten runs pass. From the ``gaps`` and ``eightroot`` logs:

.. code-block:: text

   ERROR: ... cycle 18609, stimulus record 7180: reports of the occasion ended by the beat taken
     in cycle 15972 not out within 2636 cycles (4-root, occasion end, source paused behind the
     next occasion's first beats)
   BENCH FAIL: 7 report latencies over their bound, the first: ...
   ERROR: ... cycle 106861, stimulus record 28691: reports of the occasion ended by the beat
     taken in cycle 103072 not out within 3788 cycles (8-root, occasion end, source paused ...)
   BENCH FAIL: 4 report latencies over their bound, the first: ...

(The 8-root bound of that run was the draft's 3,788; the latencies were about 7,600 in every
case, so every later bound fails as well.)

Diagnosis and fix
-----------------

Release 1.1 sent a drain frame as an owed frame only if the next spectrum's bin 0 was not yet
written. Otherwise the next spectrum's pass started at once and read its bins as they came, and
the lanes' IFFT, which advances only on broadcast bins, kept the ended occasion's last 1,056
outputs until the source sent the rest. The buffer holds one spectrum and its writer keeps pace
with the reader, so at full rate the next spectrum has barely begun when the decision is due:
waiting for it to complete, or sending a drain frame, costs a whole frame in front of the next
occasion.

The first draft did that (a pass only over a complete spectrum, else a drain frame after 32
cycles). Its review measured 3,178 cycles of latency for back-to-back one-spectrum occasions at
full rate, against 1,615 on release 1.1, and an extra frame at every occasion boundary, so it
was dropped. Release 1.2 keeps the cut-through pass and guards it instead: the first owed frame
starts once 32 beats are written, and if it waits 640 cycles in all for bins (1,024 in 8-root
mode), the rest of its frame goes as zeros, the spectrum stays in the buffer and the pass is
repeated. The second owed frame needs 32 beats written, the bins that the last words need. The
picker drops the lanes' readout of a cut final pass (interface document, section Report
latency; plan, section Passes and pass tags). Three reviews shaped it (design review, LR-1 to
LR-7): a configuration promoted during a guarded pass gave the repeat new roots, the 8-root
source at its stated rate was first held back and then cut, and two bounds missed a pass.

The ECO
-------

``make eco2`` applies release 1.1's patches and release 1.2's (``eco/README.rst``) to a copy of
the tree, synthesizes it, and finds the changed cones against release 1.1's netlist. The random
simulation of ``flow/lib/eco_cones.py`` missed two endpoints, ``u_buffer.drain`` and
``u_buffer.release_pass``, whose new term needs a 10-bit stall counter at one value: the first
layout failed sign-off's equiv and rtl checks on exactly these two registers, and the
equivalence check of CI ran out of its 600 s without an answer. The script now also copies the
cone of every endpoint that reads a new register. Release 1.1's cones are unchanged by that
rule (the same file), and release 1.2's layout then passed equiv and rtl, and CI's equivalence
check proved it in 5 s.

From build/eco2/cones_report.txt, build/eco2/final.log and the frozen check of sign-off:

=====================================  ============
figure                                 release 1.2
=====================================  ============
endpoints changed                      320 of 21,011
registers added                        30
cells copied in by the patch           889 (919 with registers and ties)
cells removed with the dead logic      578
cells added in all (frozen check)      1,679
cells resized (frozen check)           32: release 1.1's 27 registers, swapped for scan
                                       flops, and 5 clock leaf buffers
cells moved (frozen check)             24 of them, by the legaliser
nets rerouted (frozen check)           3,641
=====================================  ============

The first whole run of release 1.2 (``make signoff`` on a clean checkout of dfdf2bb) failed one
check, clocks: 200.4 ps of slew at the typical corner, against 150 ps, at the clock pins of six
new stall-counter registers. The room search had put them on a leaf of two sinks driven by
``sg13g2_buf_1``, 75 um from the farthest. Every other check passed there, DRC and LVS included.
The ECO now gives each leaf of ``sg13g2_buf_1`` or ``sg13g2_buf_2`` that its registers join
``sg13g2_buf_4`` (five leaves) and legalises them with the new cells. The changed latencies left
one new path, ``u_ingress.cut_index[1]`` to ``u_pass.flush_frames[1]``, at -0.008 ns in sign-off
(-0.101 ns in the flow's extraction), so the repair on extracted wires runs a second round,
after which the flow reads +0.103 ns and sign-off's subset +0.179 ns.

Scan
----

``flow/lib/eco_scan.tcl`` runs inside the ECO: every flop that no chain reaches, found by
tracing the chains from ``scan_in`` through the database, is swapped for its scan twin before
legalisation, and after it is stitched after the nearest chain flop of its clock and takes the
scan enable of a nearby scan flop. The 57 flops are release 1.1's 27 and release 1.2's 30.
Chain lengths of the top's own segments (build/eco2/scan_report.txt):

=====  ===========  ======  =====
chain  clocks       before  after
=====  ===========  ======  =====
0      core         774     781
1      core         775     775
2      core         775     788
3      core         775     775
4      core         774     774
5      core         775     792
6      core         775     795
7      ring, core   1,079   1,079
=====  ===========  ======  =====

With the lanes the longest chain, chain 7, still holds 5,303 flops. The own count of flops on no
chain (``make scan-chains``, run by the scan shift targets) fails on release 1.1's layout:

.. code-block:: text

   FAIL .../build/eco/final.def: flops of shorebird_prach not on a scan chain: 27

and counts 0 on release 1.2's. A first trial stitched the flops before they had places, from
estimated positions: the scan wires then summed to 1,106 um (157 um the longest), against
233 um (16 um) when stitched after legalisation, as now.

Timing and latency
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, sign-off's whole run (slow corner)
     - +0.238 ns
     - +0.179 ns
   * - hold slack, sign-off's whole run (fast corner)
     - +0.120 ns
     - +0.091 ns
   * - flow setup after the patch, before repair
     - --
     - -8.7 ns
   * - paused 4-root, normal end (cycles)
     - about 7,600
     - 2,280 (bound 2,636)
   * - paused 8-root, normal end
     - about 7,600
     - 3,658 (bound 5,086)
   * - paused 4-root, early marker
     - about 7,600
     - 3,440 (bound 4,702)
   * - paused 8-root, early marker
     - about 7,600
     - 5,062 (bound 6,110)
   * - occasion after an early end (ER-1)
     - 1,615
     - 1,675
   * - report latency, workload
     - 1,609
     - 1,640
   * - spec_ready hold after a marker, 4-root / 8-root
     - 1,028 / 3,078
     - 1,028 / 3,080

The release 1.2 latencies are the bench figures of the patched bench on the patched RTL; the
release 1.1 ones are the same cases on release 1.1's RTL. The repair on extracted wires used a
setup margin of 0.10 ns, since release 1.1's layout ends 0.128 ns clear in the flow's extraction;
a trial at release 1.1's 0.15 ns added 758 buffers to old paths.

Not checked
-----------

The reviewers' stimuli where a final pass waits behind an earlier occasion's drain frame or cut
pass exceed 2,800 cycles (up to 3,804) within the interface's contention bound of 4,702. In
8-root mode a cut makes the lanes hold the broadcast for up to 512 cycles, which the hold count
shows and the bench does not check there. The kit's extra DRC rules were not run on release
1.2's GDS.
