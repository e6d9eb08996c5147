Release 1.2 runs
================

Release 1.2 adds the ECO of the report latency and the scan of the ECOs' registers
(runs/eco_report_latency.rst) to release 1.1's top. The sign-off runs come from one clean
checkout of commit 55334ef; the commits after it change records, documents and the README.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - what ran
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=12 SIGNOFF_CORES=12``, clean checkout of 55334ef
     - release 1.0's levels, release 1.1's ECO and release 1.2's ECO to GDS, the whole runs of the
       lane and of release 1.2's top, the own layout checks on release 1.2's layout; 84 min 26 s
     - lane SIGNOFF PASS (28 checks); release 1.2's top SIGNOFF OPEN (29 checks pass, goals: die area); own layout checks pass
   * - the same on a clean checkout of dfdf2bb, the commit before the clock-leaf fix
     - the same
     - lane SIGNOFF PASS; release 1.2's top SIGNOFF FAIL on clocks alone (200.4 ps of clock slew
       against 150 ps at the typical corner), 28 checks pass, DRC and LVS included
   * - ``.ci/run`` with an empty HOME, clean checkouts of 9cc6bdb, 55334ef and 43740b7
     - the thirteen CI steps, release 1.2's patched bench and ECO with its equivalence proof
       included
     - 13 of 13 pass on each: 1,288 s, 1,531 s (beside the sign-off run) and 1,170 s
   * - ``make handoff handoff-liberty-check``, working build
     - every view of the lane and of release 1.2's top, the GDS check, the top's Liberty against
       flat timing
     - pass; the top's Liberty within 7 ps of flat timing
   * - ``make eco2-sky130``, working build
     - the sky130 netlist of release 1.2's patched RTL on its bench (four-state), the instance
       map
     - twelve of twelve runs pass; map equal to the one that the patches give
   * - ``make eco2-bench`` on release 1.1's RTL (the release 1.2 bench patch without the RTL
       patch)
     - the new paused-source cases on release 1.1
     - ``gaps`` and ``eightroot`` fail, every timed case at about 7,600 cycles; the other ten
       runs pass (runs/eco_report_latency.rst)

Layouts
-------

The clean checkout rebuilt release 1.0's DEFs with their recorded checksums (lane a87762f3...,
top 2146deac...), release 1.1's ECO with its own (e21baa2c...), and release 1.2's ECO with the
working build's (05190d66...), built there with 8 threads against 12.

Figures of the whole runs (sign-off's, slow corner for setup and fast for hold):

=============================  ============  =============  =============
figure                         lane          top, 1.1       top, 1.2
=============================  ============  =============  =============
setup slack                    +0.097 ns     +0.238 ns      +0.179 ns
hold slack                     +0.044 ns     +0.120 ns      +0.091 ns
power                          102.9 mW      433.4 mW       433.7 mW
bench run time (rtl sim)       21.3 s        31.4 s         37.9 s
cells added by the ECO         --            425            1,679
=============================  ============  =============  =============

Release 1.1's column is from its release runs (runs/release_1_1.rst). Release 1.2's bench
figures: report latency 1,640 cycles (workload), paused-source latencies 2,280 and 3,440 cycles
in 4-root mode after a normal end and an early marker, 3,658 and 5,062 in 8-root mode, 1,675 for
the occasion after an early end, and ``spec_ready`` holds of 1,028 and 3,080 cycles after a
marker, each within its bound (runs/eco_report_latency.rst). The mutants that survive are the
top's 2 and 8 of release 1.1, which change no port value (tb/README.rst).

Own layout checks of ``make signoff`` on release 1.2's layout (``layout-checks-eco``):

=====================================  ==============================================
check                                  result
=====================================  ==============================================
flops off the scan chains              0 at the top, 0 in the lane (27 on release 1.1)
scan shift                             8 chains, pass (5,559 cycles)
flat timing, func mode                 setup +0.011 ns, hold +0.045 ns
lane boundary, func mode               setup +1.076 ns, hold +0.356 ns
skew, clock trees, TopMetal2 spacing   pass
utilization                            lane 66.9%, spine 66.2%
four-state run                         pass, patched RTL and bench
=====================================  ==============================================

The flat timing reads the lane's SPEF extracted with the LEF's via resistance, and its worst
setup path lies inside the lanes, as at release 1.1.

Signed off and open
-------------------

Signed off: the lane, ``prach_lane``. Release 1.2's top passes every check but the goals, where
the die area stays open (signoff/pending), so the block is not signed off.

Weaknesses that stay listed:

- A final pass that waits for a frame owed to an earlier occasion (a drain frame, or a cut pass
  whose source resumed) gives its occasion up to 4,702 cycles of latency in 4-root mode, over
  the specification's 2,800; the interface document counts it as contention, and reviewers'
  stimuli reached 3,804 (design review, LR-2).
- In 8-root mode a cut makes the lanes hold the broadcast for up to 512 cycles, which the hold
  count (R8 to R10) shows; the bench checks the hold count in 4-root runs only (LR-7).
- ER-1: after an early end in 4-root mode a queued pass runs as a zero frame of 1,024 cycles;
  the bench measured 1,675 cycles of latency for the occasion after it, which the change did not
  reach.
- Two mutants survive at the top (2 and 8) and two in the lane (22 and 98), by the reasoning in
  tb/README.rst; they change no port value.
- The lane's pin ``bc_data[0]`` ends 0.1 um beyond the project's 400 um pin reach, and the
  kit's extra DRC rules find one marker inside the kit's two-port SRAM (signoff/pending).

Not run: the kit's extra DRC rules on release 1.2's GDS, the density rules (metal fill is left
to the chip), the kit's stricter antenna deck, and ``--release`` runs of release 1.2.
