Release 3.1: an occasion's configuration and the status copy's load
===================================================================

Release 3.1 is release 3.0 with two repairs of its RTL and no other change. Every occasion is
now processed whole with the configuration of the last update that had reached the core when its
marked first beat was accepted, and a core reset can only lower the enable of the status copy.
The patches are ``eco/rtl_3_1.patch`` and ``eco/instance_map_3_1.patch`` on release 3.0's
twelve, and ``make v31`` lays both levels out anew from the patched copy with release 3.0's
settings. The lane's RTL is release 3.0's, and so is its routed layout, file for file.

The sign-off figures come from one uninterrupted ``make signoff`` in a clean checkout of commit
0344c76 (section Runs), which also rebuilt releases 1.0 to 3.0 with their recorded DEF
checksums. Release 3.1's DEFs (lane 9c0dbfb6, top 2960ea8a, md5) equal those of the earlier
clean run of a9a0291 and of the working build, where the other runs below were made.

Configuration of an occasion
----------------------------

The pass control made a derived configuration current whenever no occasion had started its
passes, because ``in_occasion`` rises only with an occasion's first pass. The occasion's length
(``occasion_last``, with which the framing logic counts its spectra), its pass tags and its
record (sequence number, N_CS, G, threshold factor) were all taken from the current set at that
first pass. An occasion whose beats already waited in the skid buffer or the spectrum buffer,
for example behind a drain frame, therefore took an update that came after its last beat. The
framing logic then counted it with the new length, so an occasion of one spectrum was ended
with a zero spectrum at the next marker and reported with the framing flag and R7 + 1.

Release 3.1 binds the configuration at the port:

- Each skid buffer entry carries a flag, set when its beat is taken while a configuration is
  staged and cleared when that configuration becomes current.
- A flagged marked beat that begins an occasion waits at the head until then, so
  ``spec_ready`` falls once the skid buffer is full.
- The pass control promotes a derived configuration only when no unflagged marked beat waits in
  the skid buffer and no occasion written to the spectrum buffer is still to start its first
  pass, and it lets such an occasion start while the staged set waits.

A staged set thus waits at most for the passes of the occasions taken before it, so a source
that streams on through a change is held at the next marker instead of keeping the update out
for good. Holding the staged set back while any marked beat waits, without the flags, would not
bound that wait. The interface document, section When a configuration takes effect, states the
rule: a marked beat accepted at the 11th or 12th ``core_clk`` edge after the update's
``ring_clk`` edge, or later, takes the new configuration.

``tests/update`` plays four cases on the testbench, each report checked against the model:

====================  ==========================  ===========================  ===========
case                  release 3.0                 release 3.1                  runs
====================  ==========================  ===========================  ===========
``four_sent``         fails: occasion 1 seq 2,    passes                       4 each
                      framing flag, no detection
``eight_sent``        fails the same way          passes                       4 each
``four_partial``      fails the same way          passes                       4 each
``eight_partial``     fails the same way          passes                       4 each
====================  ==========================  ===========================  ===========

On release 3.0 the first failing line of ``four_sent`` is::

  ERROR: 39434.325 ns, cycle 6057, stimulus record 2059: wrong end-of-occasion report
  8100840000000cb8 (end of occasion 1 group 0 seq 2 flags 0001 count 0 floor 3256)

Status copy's load
------------------

The copy's enable was ``core_rst_n & ~request & ~acknowledge_core``, and the same reset cleared
the request and the acknowledge's synchronizer. Where the clear reached its flops before the
reset reached the gate, ``load`` pulsed high as the counters began to clear, and a pulse across
a ``core_clk`` edge loaded a mix of old and cleared counters that the ring could still take.
Release 3.1's enable is ``core_rst_n & idle & ~acknowledge_core``: ``idle`` is a copy of
``~request`` that the reset clears, and the acknowledge's synchronizer has no core reset, so the
reset can only lower the enable. After a release the core loads once the ring's acknowledge is
low. The handshake outside resets keeps its timing (the link's unit bench: copies 240 ns apart).

``tests/extra/status_reset`` runs the status-stable bench on a copy of the link whose load gate
sees the reset late:

=================  ============================  ============================
delay at the gate  release 3.0, runs failed      release 3.1, runs failed
=================  ============================  ============================
0.5 ns             6 of 6                        0 of 6
3 ns               6 of 6                        0 of 6
8 ns               6 of 6                        0 of 6
=================  ============================  ============================

On release 3.1 each run saw 1,957 to 2,034 core resets, 956 to 1,115 of them with a copy in
flight, and no rise of the enable in a reset. ``make misses-v3`` passes only while release 3.0's
RTL fails both new checks in every run, and CI runs it.

Locked bench
------------

Release 1.2's patched bench passes its twelve runs on release 3.1's RTL, and every log line but
the simulator's own equals release 3.0's, figures included. No expected output of that bench
changed.

Layout
------

Both levels were laid out anew from release 3.1's copy with release 3.0's settings. The lane's
RTL is unchanged, and its routed DEF equals release 3.0's (md5 9c0dbfb6), so the lane's
figures are release 3.0's. The top synthesizes to 20,254 cells with 6,563 registers (release
3.0: 20,242 and 6,559; the four new registers are the two skid flags, ``begun`` and ``idle``) and
keeps release 3.0's outline.

=====================================  ======================  ======================
figure                                 release 3.0             release 3.1
=====================================  ======================  ======================
top setup / hold, sign-off             +0.175 / +0.100 ns      +0.227 / +0.099 ns
top setup / hold, flow, routed         +0.165 / +0.102 ns      +0.196 / +0.101 ns
flat setup (slow) / hold (fast)        +0.165 / +0.055 ns      +0.195 / +0.055 ns
top port-register skew, sign-off       0.110 ns                0.124 ns
block power                            312.2 mW                312.9 mW
spine rows filled / placeable          67.0% / 64.3%           67.1% / 64.4%
top tree, levels                       13                      14
top tree cells                         678 buffers, 1,400      968 buffers, 1,406
                                       inverters, 86 gates     inverters, 86 gates
block, every core_clk register, flat   1,958 to 2,602 ps       1,968 to 2,518 ps
top scan shift                         4,710 cycles            4,711 cycles
top's Liberty against flat timing      29 ps                   34 ps
=====================================  ======================  ======================

The top's port-register skew rose by 14 ps and stays under release 2.0's 0.141 ns, the goal
that release 3.0 set. The kit's extra DRC rules find no marker in release 3.1's top GDS
(``make drc-extra``, ten parts, four at a time, runs/drc_extra.rst).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - what ran
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=5 SIGNOFF_CORES=6``, clean checkout of
       0344c76, HOME an empty folder, 66 minutes in all (3,988 s)
     - every release's layouts (releases 1.0 to 3.0 beside release 3.1), ``layout-md5``, release
       3.1's lane's whole run, then the top's whole run, the lane's run under the release bars
       and ``make -k layout-checks-v31`` side by side
     - release 1.0's DEFs (a87762f3, 2146deac), 1.1's (e21baa2c), 1.2's (05190d66),
       2.0's (d7a8962c, 7dae1923) and 3.0's (9c0dbfb6, 77ef672a) rebuilt with their recorded
       checksums; release 3.1's lane (DEF 9c0dbfb6) SIGNOFF PASS, 29 checks, DRC with the kit's
       extra rules and LVS included, and SIGNOFF PASS under the release bars (30 checks); top (DEF
       2960ea8a) SIGNOFF OPEN, 29 checks pass and of the goals only the specification's die area
       is open; 72.1 mW a lane, 312.9 mW for the block, top +0.227/+0.099 ns, port skew 0.124 ns;
       own layout checks pass (scan shift 1,098 and 4,711 cycles, flat timing +0.195/+0.055 ns,
       skew, tree report, TopMetal2 spacing, utilization 66.2% and 64.4%, four-state run)
   * - the same, clean checkout of a9a0291
     - the same, before signoff/pending listed release 3.1's die
     - releases 1.0 to 3.0 rebuilt with their recorded checksums (3.0's DEFs 9c0dbfb6 and
       77ef672a, then added to ``runs/layout_md5.txt``); lane SIGNOFF PASS (29 checks) and
       under the release bars (30); top SIGNOFF FAIL, 29 checks passing and ``goals`` failing on
       the specification's die area alone, for want of the pending row; own layout checks pass
       (3,853 s in all)
   * - ``make -j12 bench`` in release 3.0's patched copy and in a working copy of release 3.1's
       RTL, at db53169
     - the locked bench, twelve runs
     - 12 of 12 on both, every log line but the simulator's equal
   * - ``make misses-v3 update-bench-v31 update-cases-v31 v31-unit status-reset-v31``, working
       build at 270175d
     - the new checks on both releases, the changed unit benches
     - pass: release 3.0 fails status-reset in 18 of 18 runs and update-bench in 16 of 16;
       release 3.1 passes 16 of 16 and 18 of 18; cases regenerated equal; spectrum path and link
       benches pass (copies 240 ns apart)
   * - ``make -k v31-bench hold8-v31 status-age-v31 status-stable-v31``, working build at 270175d
     - release 3.1's bench and extra checks
     - pass: 12 of 12, the 8-root hold, the copy's age, 12 of 12 clock settings stable
   * - ``signoff run signoff/prach_lane_v31.toml --record``, working build at 270175d
     - the lane's whole run
     - SIGNOFF PASS, 29 checks (the record row written to the working copy only)
   * - ``signoff run signoff/shorebird_prach_v31.toml --only`` lock to exceptions less bench,
       coverage, mutants, gatesim, decks, levels, goals and record, working build at 270175d
     - the top before its whole run
     - 20 checks pass, crossings among them; power and ir wait for the lane's whole run
   * - ``make signoff-quick-v31`` and the top's lock, design, bench, coverage and mutants again,
       working build at 270175d and a9a0291
     - the sign-off subsets with mutants
     - the first failed ``design`` with 16 bench runs (at most 12); with twelve, pass; survivors
       lane 24 and 102, top 2 and 23
   * - ``hold8`` on a copy of release 3.1 with ``status_ring[57]`` inverted, working build
     - the top's surviving mutant 23 against the 8-root hold check
     - fails as it should: hold count 510 against 1,022 held cycles
   * - ``make v31-sky130``, working build at a9a0291 and fa1056c
     - the sky130 netlist of release 3.1's RTL on release 1.2's patched bench, and the map
     - 12 of 12; the map failed ``cmp`` on the top's four new registers until
       ``eco/instance_map_3_1.patch``, then equal
   * - ``make handoff``, working build at fa1056c
     - both levels' views of release 3.1, the top's Liberty against flat timing
     - pass, within 34 ps at every port (latest ``scan_out[6]`` at the slow corner)
   * - ``make drc-extra`` on release 3.1's top GDS, working build at a9a0291
     - the kit's extra DRC rules in ten parts
     - pass, 0 markers
   * - ``.ci/run`` with an empty HOME, clean checkout of 0f55d36
     - the eighteen CI steps of release 3.1 (``tests/README.rst``)
     - 18 of 18 pass in 1,175 s (``signoff-quick-v31`` 519 s, ``layout-check-v31`` 438 s,
       ``v31`` 271 s, ``misses-v3`` 72 s)
   * - ``make floorplan-check-v31``, working build at 0344c76
     - the floorplan check on release 3.1's routed layouts
     - pass: lane rows 67.2%, placeable 66.2%; spine 67.1% and 64.4%

What failed or stays open
-------------------------

- The first design description added the four update cases to sign-off's bench runs, and
  sign-off's design check failed it (``bench/runs: 16 runs (at most 12)``). The cases run in
  ``update-bench`` and CI alone, so sign-off's coverage and mutant checks do not see them.
- ``four_sent`` exposes release 3.0's fault with little margin: with an extra gap of 90 cycles
  before the update, release 3.0 passes it. The other cases keep 190 to 550 cycles.
- The status-reset check delays only the load gate's input. The other branches of the reset,
  the synchronizers and the data paths are at zero delay.
- The status copy still relies on the specification's 160 ns minimum core reset where a request
  has entered the ring's synchronizer but is not yet acknowledged when the core leaves reset.
- Sign-off's mutant check draws anew on the changed RTL. Survivors on the top are 2 (as in
  release 3.0) and 23, ``status_ring[57]`` inverted, bit 9 of the hold count, which the bench
  compares only where the count must be 0 (``tb/README.rst``, section Limits). ``hold8-v31``'s check fails on that mutant (a copy of the link with
  the bit inverted: hold count 510 against 1,022 held cycles). The lane's survivors are 24 and
  102, as in release 3.0.
- A host that streams on through a configuration change sees a hold of ``spec_ready`` at the
  next marker for up to the derivation and the passes of the occasions taken before it. No
  figure bounds it beyond that, and no bench measures it.
