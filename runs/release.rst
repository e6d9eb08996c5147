Release 1.0 runs
================

Release 1.0 takes its layouts and sign-off runs from commit 9b46655, whose RTL is that of
commit bcf7ee0. Later commits change documents, records and checks only.

Runs
----

================================  ===========================================  =====================
run                               what ran                                     result
================================  ===========================================  =====================
``make signoff`` on a clean       both levels to GDS, the lane's and the       lane PASS, top FAIL
checkout of 9b46655               top's whole runs with ``--record``, the
(``SIGNOFF_FLAGS=--record``,      own layout checks
12 threads)
``make handoff``, same checkout   every view of both levels, top GDS check     PASS, 69 s
``make -k layout-checks``         scan shift, flat timing, skew, boundary,     all pass
                                  trees, TM2.bR, utilization on the same DEFs
``make handoff-liberty-check``    the top's Liberty against flat timing        within 14 ps, PASS
``make sky130-bench sky130-map``  sky130 netlist of both levels, bench, map     12 of 12 runs pass
``make xcheck``                   four-state outputs after reset (RTL)         pass
``make drc-extra``                the kit's deck with its extra rules on the   not finished
                                  top's GDS
================================  ===========================================  =====================

The clean checkout rebuilt both final DEFs with the MD5 sums of the working build (lane
a87762f3..., top f56e15f1...). The sky130 bench, the instance map and the four-state check ran
on the working tree at commits between bcf7ee0 and 9b46655, all with the release's RTL.

Lane: SIGNOFF PASS, 29 checks (DRC with the kit's extra rules, LVS, equivalence, gate
simulation, mutants, coverage, IR drop), setup +0.097 ns, hold +0.044 ns, 102.9 mW, rtl
simulation 26.9 s (runs/signoff_prach_lane.txt).

Top: SIGNOFF FAIL. 28 checks pass, DRC without the kit's extra rules, LVS and levels among them,
with setup +0.051 ns, hold +0.121 ns and 433.2 mW. The goal on the die area is open (9.39 mm2
against 7 mm2), and electrical fails on two pins at the slow corner in both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 464 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_buffer.g_bank[3].captured[28]$_DFF_P_/SCE
         2.624 ns (at most 2.507), u_buffer.g_bank[2].captured[28]$_DFF_P_/SCE 2.612 ns (at most 2.507)

These are the scan-enable pins of two capture flops of the buffer banks, which now stand at the
die's east end, the far end of the scan-enable tree. The top's final repair keeps 10% in hand
against the flow's extraction, and sign-off's scaled extraction read them 5% over. Both items
are listed in signoff/pending until the top's next layout repairs them.

``make drc-extra`` started at 02:43 on the top's GDS of commit da681bd, whose lanes predate the
M1.e ECO. When this release was made its main deck had finished 36 groups and its extra rules
were still running, so it has no verdict. Markers so far: one M1.e in the lane cell (the one
that commit 9b46655 fixes) and 8,704 ``metal1_pin_Offgrid`` on Metal1 pin shapes, 512 in the
kit's RM_IHPSG13_1P_256x32 layout and 8,192 at the top inside the lanes' outlines, not yet
traced.

Not run
-------

- ``signoff run --release`` at either level. The command refuses ``--release`` together with
  ``--record`` and compares a release run's figures with the record, so a release run needs a
  whole run of its own after the recorded one, about 100 minutes for both levels, which this
  release's time did not leave. A first lane run with ``--release`` on the working build, started
  before the record was written, was stopped at lvs (every check up to there passed) when two
  whole runs side by side ran the machine out of memory.
- The density rules at either level (metal fill is left to the chip) and the kit's stricter
  antenna deck as a check.

Earlier attempts
----------------

``make signoff`` on a clean checkout of commit da681bd failed the lane's drc on one M1.e
marker, a read-data jog 0.18 um above the stage-1 BF-I SRAM's Metal1 edge over 4.5 um; every
other lane check passed (setup +0.097 ns, hold +0.044 ns, 102.9 mW). Commit 9b46655 routes such
nets again in the lane's final stage. The top's run on that checkout was stopped, and a second
clean run of 9b46655 lost its lane run to the machine's memory while a lane ``--release`` run
and the kit's extra DRC ran beside it; both were run again one level at a time.
