Release 1.0 runs
================

Release 1.0 takes its layouts and sign-off runs from commit 052eef8, whose RTL is that of
commit bcf7ee0. Against commit 9b46655, whose runs an earlier release record gave, it changes
the top's final repair (the technology LEF's via resistance, runs/README.rst), the marker trace
of ``make drc-extra`` and the pending list. The lane's layout is the same file. Later commits
change documents, records and checks only.

Runs
----

All on one clean checkout of 052eef8 (build folder under /var/cache), one after the other
unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - what ran
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=12``
     - both levels to GDS (12 threads), the lane's and the top's whole runs with ``--record`` (``-j 4``), the own layout checks; 116 min 44 s
     - lane PASS, top OPEN (goals: die area), own checks pass; 16 and 17 figures recorded
   * - ``make handoff handoff-liberty-check``
     - every view of both levels, the top's GDS check, the top's Liberty against flat timing (beside the lane's whole run)
     - PASS, 4 min 38 s, within 13 ps
   * - ``make sky130-bench sky130-map``
     - sky130 netlists of both levels, the full bench on the top's, the instance map (beside the lane's whole run)
     - 12 of 12 runs pass; map equal to the committed file
   * - ``make floorplan-check xcheck``
     - floorplan and scan targets on the final DEFs; four-state outputs after reset
     - lane: pin reach is the listed miss; top pass; xcheck pass
   * - ``signoff run signoff/prach_lane.toml -j 4 --release``
     - the lane's whole run with the release bars; record compared
     - SIGNOFF PASS, 30 checks, 37 min
   * - ``signoff run signoff/shorebird_prach.toml -j 4 --release``
     - the top's whole run with the release bars (CI beside it)
     - SIGNOFF FAIL on goals (die area), 30 checks pass, 42 min
   * - ``make drc-extra DRC_EXTRA_PARTS=3``, working build
     - the kit's deck with its extra rules, density left out, on the top's final GDS (beside all the above)
     - 37 tables: 8,704 markers, all in kit SRAMs; extra rules not finished in 4.3 h

The clean checkout rebuilt both final DEFs with the MD5 sums of the working build (lane
a87762f3..., top 2146deac...). The two top GDS files have the same size and differ in 2,478
bytes, all inside the date fields of the library's and the 413 cells' header records, so
``make drc-extra`` ran on the working build's GDS while the clean checkout was being signed off.

Lane: SIGNOFF PASS, 29 checks in the recorded run and 30 in the release run (its record check
passed 18 items against runs/signoff.csv), setup +0.097 ns, hold +0.044 ns, 102.9 mW, rtl
simulation 23.7 s in the release run (runs/signoff_prach_lane.txt). The recorded run ran the
kit's extra DRC rules on the lane and passed; the release run left them out ("this is a release
of over 10,000 cells") and passed the main rules.

Top: SIGNOFF OPEN in the recorded run. All 29 checks pass, DRC without the kit's extra rules,
LVS, electrical and levels among them, with setup +0.252 ns, hold +0.121 ns and 433.2 mW. The
goal on the die area is open (9.39 mm2 against 7 mm2):

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 9.3891e+06 (at most 7e+06) [open: die 3,945 x 2,380 um ...]
   SIGNOFF OPEN shorebird_prach (not signed off): 29 passed; open: goals; not applicable:
   frozen, rebuilt, faults, record

The top's release run passed the same 29 checks and the record (19 items, figures within 2% of
runs/signoff.csv), and failed the goals: a release run reads the pending die area as a failure.
rtl simulation took 30.1 s in it (21.1 s in the recorded run).

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 9.3891e+06 (at most 7e+06) [open: die 3,945 x 2,380 um ...]
   SIGNOFF FAIL shorebird_prach (not signed off): 30 passed; failed: goals; not applicable:
   frozen, rebuilt, faults

Extra DRC rules
---------------

``make drc-extra`` runs the kit's ``run_drc.py`` on the top's final GDS with density left out,
in three parts. Its 37 tables of the main deck finished in under 2.5 hours and found 8,704
``metal1_pin_Offgrid`` markers and nothing else; ``drc_trace.py`` placed every one inside a kit
SRAM's outline, 512 in the four RM_IHPSG13_1P_256x32 at the top and 8,192 in the lanes'
RM_IHPSG13_1P_256x64 (the kit's own SRAM layouts hold Metal1 pin shapes off the 5 nm grid: 385
in RM_IHPSG13_1P_256x32 and 667 in RM_IHPSG13_1P_256x64, read from the kit's GDS). The extra rules, the
kit's ``sg13g2_maximal`` deck, run as one KLayout process, which used one core and about 7 GB
and had written no result after 4.3 hours, when this release was made. They give no verdict
at the top. Sign-off ran them on the lane in its recorded whole run, which passed.

Not run
-------

- The density rules at either level (metal fill is left to the chip) and the kit's stricter
  antenna deck as a check.
- CI on the release commit itself. ``.ci/run`` with an empty HOME passed all nine steps on a
  clean checkout of commit ba366be, whose code, constraints and flow are the release's, in
  1,646 s, beside the top's release run and the extra DRC rules.

Earlier attempts
----------------

``make signoff`` on a clean checkout of commit 9b46655 (the earlier release record) passed the
lane with the same figures and failed the top's electrical check on two scan-enable pins of the
east banks' capture flops, 2.624 and 2.612 ns against 2.507 ns at the slow corner, with setup
+0.051 ns. Sign-off read 4,000 ohms on their 2.7 mm net where the flow read 1,460, since the
platform's RC settings give every via 2 ohms and the technology LEF, which sign-off follows,
20 ohms; commit 6b5340a gives the top's final repair the LEF's values. ``make drc-extra`` on the
top of commit da681bd ran its 37 tables in about three hours (one M1.e, since fixed, and the same
8,704 ``metal1_pin_Offgrid`` markers in the kit's SRAMs) and was stopped in its extra rules
when that session ended. A lane ``--release`` run beside two other runs had lost its routing
check to the machine's memory; this release ran the whole runs one at a time.
