Kit DRC extra rules at the top
==============================

Sign-off runs the kit's main DRC deck. The kit's extra rules (``sg13g2_maximal.drc``) run
outside it, with ``make drc-extra``. In release 1.0 the kit's runner started them on the top's
GDS as one KLayout process, which had no result after 4.9 hours.

The runner has no option that splits or parallelizes that deck. ``--mp`` spreads only the main
deck's tables, ``--density_thr`` sets the extra deck's threads (every CPU by default), and the
deck's own switches only turn rule groups off. Two threads did not speed up the slowest rule
(LU.a took 2,016 s with two and 1,976 s with one), and a flat run reached 10.9 GB while still
flattening its inputs, so we stayed with one thread a part in deep mode.

``tests/checks/drc_split.py`` cuts the kit's deck at run time into ten parts by rule family.
Each part keeps the deck's set-up and layer inputs, the derived layers that its own rules
need, and its rules unchanged. The five latch-up rules, which grow ties and contacts across the
die in up to 200 steps, are a part each. The split fails when the deck does not have the layout
that it expects or a rule falls into no part. On three small layouts (a flip-flop cell, and two
layouts drawn with violations of Cnt.h, M1.c, M1.c1, M1.d, NW.a and LU.a) the parts and the
whole deck gave the same count for every rule. ``tests/checks/drc_extra.sh`` runs the parts six
at a time, each under a time limit.

Runs
----

================  ========================  ==========================  ==========================
part              release 1.0 top GDS (s)   ECO top GDS (s)             release 2.0 top GDS (s)
================  ========================  ==========================  ==========================
latchup_a         2,016 (two threads)       1,976                       2,038
latchup_d1        1,727                     1,686                       1,700
latchup_d         1,684                     1,669                       1,794
implant           1,562                     1,446                       1,326
wells             1,347                     1,300                       1,332
latchup_c1        1,155                     1,183                       1,112
latchup_c         976                       1,016                       970
metal             879                       806                         819
devices           251                       259                         232
seal              95                        79                          104
wall clock        two batches               2,467                       2,306
================  ========================  ==========================  ==========================

One part peaked at 2.2 GB and all six together at 10.9 GB. The ECO's GDS was
build/eco/final.gds of ``make eco`` (md5 cc4c164a...), the release's build/shorebird_prach/final.gds
(md5 cb07d52d...). Release 2.0's was build/v2/build/shorebird_prach/final.gds of ``make v2`` at
commit 7336115 (``make drc-extra DRC_EXTRA_GDS=build/v2/build/shorebird_prach/final.gds
CHECKS_OUT=build/checks_v2``, md5 af28d704..., the layout of release 2.0's clean ``make signoff``;
the first layout of release 2.0, at commit f2d72f6, gave the same verdict in 2,334 s). It has the
same single M2.c1 marker inside the kit's two-port SRAM layout.

Result
------

Both layouts gave the same verdict: 292 rule outputs and one marker.

::

    M2.c1                                1  in RM_IHPSG13_2P_ROWDEC6
    DRC FAIL: 1 violations in 10 report(s)
    TRACE PASS: all 1 markers lie inside cells matching RM_IHPSG13_.*

The marker (Metal2 end-cap enclosure of Via1) lies in the row decoder of the kit's two-port
SRAM layout, which the layouts place unchanged. ``make drc-extra`` therefore fails, and the
item stays listed. Nothing else was found, the latch-up rules included.

Release 3.0
-----------

Release 3.0's top GDS (``make drc-extra DRC_EXTRA_GDS=build/v3/build/shorebird_prach/final.gds``
in the working build at fb900db, the layout of DEF 77ef672a, six parts at a time, 2,595 s beside
the sign-off runs) holds the new single-port 64x64 and two-port 64x32 SRAMs and four two-port
256x32 SRAMs instead of sixteen. All ten parts ran and exited 0, and none reported a marker:

::

    DRC PASS: 0 violations in 10 report(s)
    TRACE PASS: all 0 markers lie inside cells matching RM_IHPSG13_.*

We did not trace why the M2.c1 marker of the earlier releases is absent. The two-port 256x32
macros now stand once in each lane's stack, next to a single-port macro back to back, where
release 2.0's stack had two of them back to back.


Release 3.1
-----------

Release 3.1's top GDS (``make drc-extra DRC_EXTRA_GDS=build/v31/build/shorebird_prach/final.gds
CHECKS_OUT=build/checks_v31 DRC_EXTRA_JOBS=4`` in the working build at a9a0291, the layout of
DEF 2960ea8a) ran four parts at a time beside the clean ``make signoff``, in about 40 minutes of
wall clock, the slowest part 1,520 s (``latchup_a``). All ten parts exited 0 with no marker:

::

    DRC PASS: 0 violations in 10 report(s)
    TRACE PASS: all 0 markers lie inside cells matching RM_IHPSG13_.*
