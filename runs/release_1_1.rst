Release 1.1 runs
================

Release 1.1 adds the ECO of the short-occasion completion (runs/eco_short_occasion.rst) to the
layouts of release 1.0, the lane's views with the technology LEF's via resistance
(runs/lane_views_via_resistance.rst) and the split run of the kit's extra DRC rules
(runs/drc_extra.rst). The sign-off runs come from one clean checkout of commit 025d802; later
commits change the hand-off's lane settings, documents, records, and comments and headers of
five scripts whose outputs stay the same.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - what ran
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=12 SIGNOFF_CORES=12``, clean checkout of 025d802
     - both levels and the ECO to GDS, the lane's whole run, the top's (stopped at its start, so that the ECO's ran next), the ECO's whole run, the own layout checks on the release's layouts and on the ECO's; 114 min 33 s, exit 1 for the stopped run alone
     - lane SIGNOFF PASS (29 checks), ECO SIGNOFF OPEN (30 checks pass, goals: die area); own checks pass at both tops
   * - ``signoff run signoff/shorebird_prach.toml -j 8 --record``, same checkout, after it
     - the release 1.0 top's whole run
     - SIGNOFF OPEN (29 checks pass, goals: die area), setup +0.252 ns, hold +0.121 ns; 19 min 39 s
   * - ``signoff run signoff/shorebird_prach_eco.toml -j 12 --release``, same checkout
     - the ECO's whole run with the release bars; record compared
     - SIGNOFF FAIL on goals (die area) alone, 31 checks pass; 19 min 49 s
   * - ``.ci/run`` with an empty HOME, clean checkout of 7a3a22a
     - the eleven CI steps, the patched bench and the ECO's equivalence included
     - 11 of 11 pass, 1,692 s
   * - ``.ci/run`` with an empty HOME, clean checkout of d277353
     - the same, after the release runs' records
     - 11 of 11 pass, 1,121 s
   * - ``make handoff handoff-liberty-check``, working build (ECO DEF equal to the clean one)
     - every view of the lane and the ECO's top, the GDS check, the top's Liberty against flat timing
     - pass, within 10 ps; 5 min 28 s
   * - ``make eco-sky130``, working build
     - the sky130 netlist of the patched RTL on the patched bench (four-state), the instance map
     - 12 of 12 runs pass; map equal to eco/instance_map.patch's; 5 min 13 s
   * - ``make drc-extra DRC_EXTRA_GDS=build/eco/final.gds``, working build
     - the kit's extra DRC rules in ten parts, six at a time
     - one M2.c1 marker, inside the kit's SRAM cell RM_IHPSG13_2P_ROWDEC6; 41 min (runs/drc_extra.rst)
   * - ``make views-lane-lef timing-lane-lef THREADS=4``, working build
     - the lane's views and SPEF with the LEF's via resistance, and the lane's timing with both via values
     - lane flow setup +0.010 ns, hold +0.044 ns with the LEF's values (runs/lane_views_via_resistance.rst)

Release 1.0's layouts
---------------------

The clean checkout rebuilt the release 1.0 DEFs with the checksums of release 1.0 (lane
a87762f3..., top 2146deac...), and the ECO's DEF with that of the working build (e21baa2c...),
which ran the ECO with 8 threads where the clean checkout ran it with 12. The two ECO GDS files
have the same size and differ in 2,478 bytes, as the release's did.

Figures of the whole runs (sign-off's, slow corner for setup and fast for hold):

=============================  ============  ============  ============
figure                         lane          top (1.0)     ECO top
=============================  ============  ============  ============
setup slack                    +0.097 ns     +0.252 ns     +0.238 ns
hold slack                     +0.044 ns     +0.121 ns     +0.120 ns
power                          102.9 mW      433.2 mW      433.4 mW
bench run time (rtl sim)       21.7 s        20.4 s        31.4 s
=============================  ============  ============  ============

Own layout checks of ``make signoff`` (``layout-checks`` on release 1.0's layouts,
``layout-checks-eco`` on the ECO's):

=====================================  ==============================  ==============================
check                                  release 1.0 top                 ECO top
=====================================  ==============================  ==============================
scan shift                             8 chains, pass                  8 chains, pass; the ECO's 27
                                                                       registers off the chains
flat timing, func mode                 setup +0.352 ns, hold +0.044    setup +0.011 ns, hold +0.045
lane boundary, func mode               setup +1.268 ns, hold +0.366    setup +1.083 ns, hold +0.356
skew, clock trees, TopMetal2 spacing   pass                            pass
utilization                            lane 66.9%, spine 64.6%         lane 66.9%, spine 65.0%
four-state run                         not in this run                 pass, patched RTL and bench
=====================================  ==============================  ==============================

The ECO's flat timing reads the lane's SPEF extracted with the LEF's via resistance, and its
worst setup path lies inside the lanes, at ``u_ifft.g_stage[0].u_bf2.out_re[12]`` of lanes 1
and 2 (+0.011 ns), the endpoint at which the lane alone reads +0.010 ns in the flow's extraction
and +0.097 ns in sign-off's. The release 1.0 checks read the lane's parasitics from its DEF with
the platform's via values, which is why they read more slack there.
