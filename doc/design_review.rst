Design review
=============

The plan was reviewed before design work by reviewers who had only the block
implementation specification and the plan. A second set of cases, found by
reading the plan against the specification, followed later, and the start-of-occasion marker
that answered case SR-2 was reviewed again in the same way. Each row gives the
failing case, its severity, the fix now in the plan and the test or run that
covers it. Test names are the bench's ``+test=`` runs (see ``tb/README.rst``)
and the unit tests in ``tests/unit``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - 4-root mode, occasions back to back: the next occasion's first spectrum
       writes in bit-reversed order while the readout runs in natural order,
       so profile entries are overwritten before they are read.
     - high
     - Alternate location order per occasion (see SR-4): the next occasion's
       writes visit the locations in the order the readout reads them, and a
       write waits in the lane's write FIFO until the readout has passed its
       location. The plan's readout hold is no longer needed, except that a
       readout in one mode holds back the next occasion's writes in the
       other, which holds the broadcast for about 512 cycles once per change
       of mode.
     - ``workload`` (occasions of one, two and four spectra, every report
       against the model, ``pass_cycles`` and ``occasion_cycles``);
       ``tests/unit`` profile test across two occasions
   * - DR-02
     - N_CS = 13, user at shift 5 with 0.5 samples of delay and 2 samples of
       Doppler: the two peaks fall into neighbouring windows and the user is
       lost.
     - high
     - Windows widened by the configured Doppler guard G, a pair accepted only
       if its midpoint lies in the window's core, window 0 wrapped to the end
       of the profile. Since SR-1, the widened windows tile.
     - ``doppler``; picker unit test
   * - DR-03
     - Parameters held only during their own pass reach the IFFT output of
       the previous pass, one pass late.
     - high
     - A pass tag travels with every broadcast beat, lane stages take their
       parameters from it, and the top keeps a queue of occasion records for
       the picker. The queue has three entries, because with one-spectrum
       occasions three are in flight before the oldest one finishes, and two
       entries deadlocked.
     - ``config`` (N_CS 13 then 26, threshold and mode changes back to back)
   * - DR-04
     - The phase start increment is q + 1 only for odd q, and a quarter-wave
       table at multiples of pi/839 holds no cosine values.
     - high
     - Phase in units of pi/1678, q' = q + 839 for even q, one 840-entry
       quarter-wave table, checked against an 839-point DFT in the model.
     - ``tests/unit`` generator test (u = 1, 838, 420, phase index 419);
       model self-test
   * - DR-05
     - 8-root words of scattered outputs need a read and a write every cycle,
       and 32-bit sums of a full-scale matched preamble wrap after six spectra.
     - high
     - 8-root words hold four consecutive IFFT outputs, every entry is shifted
       by a configured amount and accumulated with saturation, and the
       largest repetitions x antennas is 32.
     - ``eightroot`` (pass spacing, full-scale preamble at 32 spectra,
       saturated peak still detected)
   * - DR-06
     - ``spec_last`` on beat 300 deadlocks writer and reader.
     - high
     - The beat count frames a spectrum, ``spec_last`` resynchronizes it, an
       early end is zero-filled and late beats are dropped, with a framing
       flag in the end-of-occasion report.
     - ``framing`` (beat 300, beat 600, missing)
   * - DR-07
     - A ring reset during a transfer commits a mix of old and reset values; a
       core reset alone leaves the core on a zero configuration.
     - medium
     - The core commits only on a completed handshake, asks for the held
       configuration after its own reset, and keeps ``spec_ready`` low until
       a configuration is loaded and its roots derived. Minimum reset lengths
       are stated in the interface document.
     - ``core_reset``, ``ring_reset``, ``both_reset``; ring unit test (reset
       swept over every core cycle of a transfer)
   * - DR-08
     - Counting macros into utilization puts the die 9.7% over 7 mm2.
     - high
     - Utilization is cell area over the placeable area (core less macros and
       keep-out). Open: at trial synthesis the lane needs 2,150 x 1,000 um
       for 66%, and the die about 9.8 mm2 (block plan, section Sizing).
     - trial synthesis cell area and the utilization figure of the placed
       lane and top (``runs/``)
   * - DR-09
     - Six SRAMs with pins on one long edge do not fit along a lane's edges.
     - high
     - A stack of three facing pairs with 60 um pin channels along the lane's
       outer side.
     - lane floorplan and placement run (``runs/``)
   * - DR-10
     - The latency row left out the final spectrum's 1,024 reads and about a
       dozen register stages.
     - medium
     - Latency counted stage by stage. The final spectrum's writer runs at
       the reader's pace, so only about 15 reads remain after its last beat,
       and the total is about 1,620 of 2,800 cycles at ``LANES`` = 1
       (1,609 measured).
     - ``workload`` (``report_latency_cycles``)
   * - DR-11
     - The locked pass goal allowed 1,056 cycles against the required 1,024.
     - medium
     - Goal set to 1,024.
     - goals check of the sign-off run (``bench_pass_cycles``)
   * - DR-12
     - A drain started on a short source gap inside an occasion cannot be cut
       short and breaks the latency limit.
     - high
     - Drain frames follow only an occasion's final spectrum. Within an
       occasion the IFFT waits. Two drain frames are owed, because the last
       word of a frame is formed 1,056 advances after its last bin, and each
       is sent only if the next spectrum has not begun.
     - ``gaps`` (gaps of 1, 6 and 100 cycles)
   * - DR-13
     - Windows counted up from bin 0 misplace users, because the cyclic shift
       is an advance.
     - medium
     - Window 0 at the start of the profile, windows v >= 1 counted down from
       its end, with edges 1024 - ceil(v x ncs x 1024/839) so that a user at
       zero delay stays in window v.
     - ``doppler`` (users at v = 0, 1 and the last shift)
   * - DR-14
     - The ``LANES`` = 2 IFFT cannot take two samples a cycle with the stated
       memory mapping.
     - medium
     - Two 512-point pipelines and a final radix-2 stage at ``LANES`` = 2.
       Sizing chose ``LANES`` = 1, so this variant is not built.
     - trial synthesis at ``LANES`` = 1 (the sizing record in the plan)
   * - DR-15
     - The lanes have no way to stop the broadcast while a readout is stalled
       by report back-pressure.
     - medium
     - ``st_hold`` from each lane holds ``bc_valid`` for all lanes, and
       ``spec_ready`` then falls.
     - ``backpressure`` (``rpt_ready`` low for 5,000 cycles, both modes)
   * - DR-16
     - The host cannot tell which occasion a configuration change reached.
     - medium
     - Changes apply at an occasion boundary after transfer and derivation
       (interface document, section When a configuration takes effect), and
       every end-of-occasion report carries the sequence number in use.
     - ``config``
   * - DR-17
     - End-of-pass reports and an overrun counter contradict the plan.
     - low
     - One end-of-occasion report per root group, and a broadcast-hold cycle
       counter in place of overruns.
     - report count per occasion, checked in every run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Overlapping widened windows keep only one maximum, so a stronger user
       in the next window hides a weaker one above the threshold.
     - high
     - Each window's core is its cyclic-shift span less 2G, and the widened
       window is the raw window shifted down by G, so widened windows tile.
       A configuration with no room for this is rejected.
     - ``doppler``; picker unit test
   * - SR-2
     - After a core reset or a lost ``spec_last`` every later occasion mixes
       spectra of two occasions, since nothing marks an occasion's start.
     - high
     - A start-of-occasion marker ``spec_first``. Unmarked beats are discarded while no
       occasion is open, a marker inside a spectrum ends it, and a marker while the occasion
       still expects spectra completes it with zero spectra and its framing flag.
     - ``core_reset`` (the case as stated), ``framing``; ``unit-spec-path``
   * - SR-3
     - After power-up the core loads an all-zero configuration, whose root
       has no inverse.
     - medium
     - A ``valid`` flag in the ring domain, set by an accepted update and
       cleared by ring reset; the ring answers the core only while it is
       set, and updates with a zero root or count are rejected.
     - ``both_reset``; ring unit test
   * - SR-4
     - The readout hold lies between two passes of one occasion, so the
       1,024-cycle pass goal cannot be met, and 450 cycles are too few.
     - high
     - Word locations alternate between natural and bit-reversed order from
       one occasion to the next, with bank = visit index bit 0 XOR bit 8, so
       the next occasion's writes follow the readout without a hold.
     - ``workload`` (``pass_cycles``)
   * - SR-5
     - A ``ring_update`` while a transfer waits gives the core a mix of two
       configurations.
     - medium
     - The ring keeps its configuration registers from request to
       acknowledge, ignores updates meanwhile, and shows a busy flag, an
       ignored flag and the last accepted sequence number in its status.
     - ``config``; ring unit test

Review of the start-of-occasion marker
--------------------------------------

The marker changed the spectrum interface after RTL freeze, so its rules and first RTL were
reviewed against the specification, the plan and the interface document.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - Occasions of two spectra sent cleanly: the framing logic took the pass control's
       open-occasion state, which falls when the final pass is queued, before that
       spectrum's beats arrive, so the final spectrum was discarded and the next
       occasion's first spectrum took its place.
     - high
     - The framing logic counts the spectra written since the last marker against the
       occasion's length, latched when its first pass starts.
     - every multi-spectrum run; ``framing``; ``unit-spec-path``
   * - MR-2
     - A lost or extra marker shifts the block's occasion numbers against the host's
       count, and the document claimed that only one occasion was affected.
     - medium
     - No change to the design. The interface document states what the host can and cannot
       tell (R7 and the occasion count).
     - documented
   * - MR-3
     - Completing a long occasion with zero spectra holds ``spec_ready`` low for up to
       31 x 2,048 cycles in 8-root mode.
     - medium
     - Release 1.0 documented the stall. Release 1.1 (ECO, ``eco/rtl.patch``) writes one
       zero spectrum and ends the occasion with it; the pass control retags the passes
       already queued over it as final and turns a pass queued for the next spectrum into a
       zero frame. The hold is now bounded (interface document, section Spectrum
       stream). Reviewed as below.
     - ``framing`` (seven early-marker scenarios, holds of 1,028 and 3,078 cycles against
       bounds of 1,040 and 3,088), ``unit-spec-path``
   * - MR-4
     - A beat with both markers, or a marker on beat 511, met two rules with no order.
     - low
     - The marker's rules apply ahead of those for ``spec_last``.
     - ``framing``
   * - MR-5
     - The framing-error count was not defined for zero spectra and for dropped beats
       that end at a marker.
     - low
     - A table of events and their counts in the interface document.
     - ``framing``, status check of every run
   * - MR-6
     - An occasion boundary begins when the final pass is queued, not when it starts.
     - low
     - The interface document's boundary is reworded.
     - ``config``
   * - MR-7
     - Changing the occasion length while spectra stream damages one occasion that the host
       cannot choose.
     - low
     - The interface document gives the procedure (pause, update, wait for R2).
     - documented

Review of the short-occasion completion
---------------------------------------

The release 1.1 change to the pass control was reviewed against the specification, the plan,
the interface document and release 1.0's RTL by a reviewer who had no part in it. The cases
were worked through the RTL and run on a bench of the ingress, the spectrum buffer and the pass
control, which swept the source's gap one cycle at a time in both modes over occasions of 3, 4
and 8 spectra, with and without the lanes holding the broadcast (about 15,000 occasions; the
bench caught two deliberately broken copies of the pass control). No functional fault was
found: every queued pass is retagged, none starts in the cut cycle, the lanes never see a tag
change inside a frame, and records, flags and R7 follow the model.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - 4-root mode, a pass for the next spectrum already queued when the marker arrives: the
       zero frame that replaces it runs its full 1,024 cycles although the next occasion's
       first spectrum is waiting, so that occasion's first pass starts up to about 1,000
       cycles later than otherwise. For a next occasion of one spectrum the report latency
       is estimated at about 3,140 cycles, against 2,800 without contention.
     - low
     - No change. The interface document states the delay after an early end. Cancelling the
       queued pass outright would need the reader to drop a command it has taken.
     - documented; listed as open in the README
   * - ER-2
     - ``verilator -Wall`` reported the unread bits of the retag's tag fields.
     - low
     - Marked as unread in the RTL.
     - lint
   * - ER-3
     - The README, the integration notes and the plan still described release 1.0's
       completion with one zero spectrum per missing spectrum.
     - low
     - Updated with release 1.1.
     - documented

The bench written for release 1.1 also found a case that release 1.0 has as well:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-4
     - An occasion ends and the next occasion's first spectrum follows back to back, then the
       source pauses before that occasion's second spectrum. The drain frames that push the
       ended occasion's last IFFT outputs out of the lanes are sent only between occasions,
       so its reports wait for the source: none came within 50,000 cycles, on release 1.0
       and on release 1.1. Every early marker leads into this start.
     - medium
     - Fixed in release 1.2 (``eco/rtl_1_2.patch``): the frames owed to an ended occasion
       never wait on the source; the first is a guarded pass that is cut and repeated, or a
       drain frame (interface document, section Report latency). Reviewed as below.
     - ``gaps``, ``eightroot``, ``backpressure`` and ``core_reset`` (paused-source cases, which
       fail on release 1.1 with about 7,600 cycles); figures ``paused_report_latency_*``

Review of the report-latency change
-----------------------------------

Release 1.2's change to the pass control, the spectrum buffer and the picker was reviewed three
times, each time by a reviewer who had no part in it, with the specification, the plan, the
interface document and the RTL. The reviewers ran their own stimuli through the bench's model,
sources paced at one beat every two to nine cycles, pauses swept one cycle at a time across the
owed frames and the guarded pass, resets, markers and configuration updates near a cut, about
900 cases in all. The first draft sent a drain frame whenever the next spectrum was not complete
32 cycles after the decision. It bounded the ended occasion but put a whole drain frame in front
of the next occasion's pass at full rate (3,178 cycles of latency) and cost a frame at every
occasion boundary, so it was replaced by the guarded pass. The findings on the later drafts:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - A configuration made current during a guarded pass over a one-spectrum occasion gave
       the repeat after a cut the new roots (wrong reports), and in 8-root mode the wrong
       release of the buffer slot.
     - high
     - No configuration is made current while a guarded pass is queued or running or its
       repeat is due.
     - reviewer stimuli ``cfgcut4``, ``cfgcut8`` (pass)
   * - LR-2
     - A final pass that waits for a frame owed to an earlier occasion (a drain frame after a
       pause of 300 cycles or more between spectra, or a cut pass whose source resumed while it
       ran) ends up to 3,804 cycles after its last beat, where release 1.1 gives about 1,610.
     - high
     - No rule of the controller removes this without a flush on the lane side. The second
       owed frame now waits 256 cycles for a spectrum, which removes it for pauses of up to
       about 220 cycles. The interface document counts the rest as contention between
       occasions and bounds it (4,702 cycles in 4-root mode).
     - reviewer stimuli ``dr*``, ``f32_*`` to ``f64_*``, ``one*`` (over 2,800, within 4,702)
   * - LR-3
     - The early-marker bounds left out a pass: 4,385 cycles against 3,678 (4-root), 5,830
       against 4,830 (8-root).
     - medium
     - Re-derived from the marked beat at the port (4,702 and 6,110).
     - ``gaps``, ``eightroot``
   * - LR-4
     - An 8-root source at one beat every four cycles was held back (occasions 3,067 cycles
       apart against 2,050), and later, guarded at 640 cycles, was cut, so that the lanes'
       readout held the broadcast for 511 cycles.
     - medium
     - The first owed frame is guarded in 8-root mode as well, with a cut after 1,024 cycles,
       and the second pass follows the guarded pass or its repeat.
     - reviewer stimuli ``s8p*``, ``n8p3_*`` (pass, no cut)
   * - LR-5
     - The assertion ``shorten_while_idle`` fired on a legal input once decisions could fall
       inside an occasion, and a 1-bit ``flush_next`` took a 2-bit value.
     - medium
     - The assertion keeps its meaning between occasions, a new one checks that a guarded
       pass is never cut in the cycle in which a marker shortens its occasion, and the signal
       has two bits.
     - reviewer sweep ``cut980`` to ``cut1069``; lint
   * - LR-6
     - After a marker turned a queued pass into a zero frame, the controller still owed two
       frames, and sent a drain frame that nothing needed.
     - low
     - The zero frame counts as the first owed frame.
     - reviewer stimuli ``zq*``
   * - LR-7
     - In 8-root mode a cut can still make the lanes hold the broadcast for up to 512 cycles,
       which the hold count (R8 to R10) shows, and the bench checks the hold count in 4-root
       runs only.
     - low
     - Documented in the interface document. The locked bench does not check it, so release
       2.0 adds a check of its own outside it.
     - ``hold8-v2`` (``tests/extra/hold8``): two cut 8-root passes hold the broadcast for 511
       cycles each, and the hold count reads 1,022

No fault was found in the picker's dropped readout (one readout, of group 0 only), in the
repeat's overwrite of the cut pass's profile, in resets during a guarded pass, a cut frame or
a repeat, in markers and retagging near a cut, or in the descriptor queue. Not checked by a
reviewer: a reset during a dropped readout, ``LANES`` = 2, and the record queue forced full at a
cut.


Review of release 2.0
---------------------

Release 2.0 changed the lane's datapath after RTL freeze, for power and area, with the function
unchanged. A reviewer without part in it got the specification, the plan, the RTL and layout
patches and release 1.2's records, and compared the ring lines and the lanes of both releases in
simulation (2 million cycles with 607 resets for the lines, 400,000 cycles with 26 resets for the
lanes, mismatches only in words written before a reset, which no output frame reads).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - PR-1
     - The lane outline of 1,930 um, sized from the synthesized area with the growth of
       release 1.2, left 68.8% of its rows filled after routing, over the floorplan check's
       66 +/- 2 points. Routed cells fell 8,668 um2 against the 27,000 um2 planned.
     - high
     - The growth factor follows release 2.0's routed lane (1.055), which gave 1,950 um. With
       the smaller hold margin of the third area attempt it is 1.05, in 5 um steps: 1,945 um.
     - ``floorplan-check-v2``, ``utilization``
   * - PR-2
     - The instance map named in the patches was not written, and release 2.0 adds 56 clock
       gates (14 a lane), so its check could not pass.
     - medium
     - ``eco/instance_map_2_0.patch`` from release 2.0's netlists.
     - ``make v2-sky130``
   * - PR-3
     - The clock tree has 2,253 cells, not the 2,021 of the trial on release 1.2's placement,
       since each new clock gate has a subtree of its own.
     - low
     - The plan's table gives the measured figures beside the expected ones.
     - ``clock-tree-report`` on release 2.0
   * - PR-4
     - A comment in the layout settings cites a record by file name that did not exist yet.
     - low
     - The record was written (release 2.0's run record, section Clock tree).
     - none
   * - PR-5
     - The conjugate multiply's comment says the root can be -32768; the generator's largest
       magnitude is 16384, so two products carry a spare bit.
     - low
     - None: the widths are safe for any 16-bit root, which the unit bench drives.
     - ``unit-conj-mult``

No fault was found in the ring's equivalence with the shift register for depths 64, 32 and 16
under any advance pattern, in the counter's wrap and the last segment's seven words, in the
state after a scan shift (an illegal count recovers within one turn), in the clock gates at
resets and mode changes, in the scan segments' names and stitching, in the products' widths and
the coefficient's alignment with its sample, or in the timing of the new stages at placement.
Not done: a bounded proof of the ring against the shift register (stopped as too slow).


Review of release 3.0
---------------------

Release 3.0 changes the lane's memory map after RTL freeze, for area, with the function and the
lane's ports unchanged. A reviewer without part in it got the specification, the plan's section
Release 3.0 derivative and the RTL and floorplan under development, and worked the cases below
by hand with cycle tables and in short simulations of its own: about 7.4 million line checks over
three seeds with random stalls and resets, and two IFFTs with different histories reset together
(72 resets, 221,112 outputs, no difference).

.. list-table::
   :header-rows: 1

   * - No.
     - Case and finding
     - Severity
     - Fix
     - Test or run
   * - MR-1
     - Stalls of one and many cycles after an even and after an odd advance on a
       two-words-a-row line. Every pair follows the plan's schedule. The kit model keeps
       ``A_DOUT`` through a write, and its clock-to-output is at least 1.87 ns (fast corner), so
       the capture on the next write's edge is safe.
     - holds
     - none
     - ``v3-delay-lines`` (about 11 million checks a run, 5 million in stalled cycles)
   * - MR-2
     - A reset after an even advance, after an odd advance with a read in flight, and of one
       cycle. The lost capture is never shown, and the IFFT does not use the undefined span:
       ``live`` in ``pdp_accum`` and the IFFT's reset start keep older frames out.
     - holds
     - none
     - ``v3-delay-lines`` (555 resets a seed), ``v3-lane-compare`` (36 to 48 resets a seed)
   * - MR-3
     - Scan shift and capture. No new register escapes the chains, every new clock gate takes
       ``scan_en``, and the macro makes random but legal accesses in shift.
     - holds
     - none
     - ``scan-shift`` on release 3.0's layouts (``layout-checks-v3``)
   * - MR-4
     - Pin channels against the LEF: 222 and 216 signals in the line pairs' 80 um channels, 280
       in the profile pair's 100 um, about the track use of release 2.0's profile channel.
     - holds
     - none
     - the lane's global and detailed routing
   * - MR-5
     - The clock structure. The 3.0 lane has 74 clock gates driving 9 to 265 flops, 242 free
       flops and 8 SRAM clock pins, so a trunk of three levels and leaves of one or two suffice.
       The kit's only clock gate takes 0.36 to 0.47 ns at the slow corner against about
       0.18 ns for a tap buffer, and the plan did not say how gated and free registers are
       balanced, so 0.4 to 0.6 ns of skew was expected.
     - medium
     - The structure's balance and its measured levels, insertion and skew are in the plan
       (section Clock structure) and the release record.
     - ``clock-tree-report`` on release 3.0's layouts, hold cells against release 2.0's
   * - MR-6
     - Area and die arithmetic. The figures agree with the LEF sizes and the lane floorplan,
       but the spine cannot stay at 315 um on a narrower die (70.6% of its rows), and the
       expected-area table did not count the registers the new lines replace (about
       -95,000 um2 in all, as the trial synthesis gave).
     - low
     - The plan gives the spine from the top floorplan (325 um on the first layout) and the
       replaced registers.
     - ``floorplan-check-v3``
   * - MR-7
     - The sky130 wrappers use the lowest quarter of the 32x256 macro, so every IHP bit has a
       sky130 bit (10 sky130 macros a lane), and the half-cycle read stays inside the wrapper.
     - holds
     - none
     - ``v3-sky130``
   * - MR-8
     - Parameter ranges. The first version accepted 512 rows and then failed every compare.
     - holds after a fix
     - Both lines stop at elaboration in simulation unless the rows are 64 or 256 and the depth
       fits. Synthesis does not check the range.
     - the reviewer's range bench
   * - MR-9
     - Lists of macros in the scan shift check, the instance map and sign-off's
       configurations named only release 2.0's macros.
     - medium
     - The scan shift and four-state checks read the new models, the instance map knows the
       new macros, and release 3.0 has its own configurations.
     - ``layout-checks-v3``, ``v3-sky130``, ``signoff run`` on release 3.0
   * - MR-10
     - No unit bench reached the new lines, and no IFFT bench reset in mid-frame.
     - medium
     - ``tests/unit/delay_line_v3_tb.sv`` runs every 3.0 line beside release 2.0's and a queue
       under random stalls, resets and scan, and the lane comparison resets both lanes in
       mid-traffic.
     - ``v3-delay-lines``, ``v3-lane-compare``
   * - MR-11
     - Two mutants of ``delay_line_pair`` survive: ``read_pending`` from ``odd`` alone (an extra
       capture during stalls, power only) and ``odd`` left out of the reset (right words after
       depth advances in two-state simulation).
     - low
     - Listed. The first is equivalent in function.
     - sign-off's mutants on release 3.0

