Shorebird-PRACH block plan
==========================

Shorebird-PRACH detects NR non-terrestrial PRACH preambles in the uplink baseband of the
regenerative payload. For every random-access occasion it takes the received preamble spectrum
from the uplink FFT block, correlates it against up to eight Zadoff-Chu roots and reports each
detected user with its delay and Doppler. The block is closed on IHP SG13G2 at 153.6 MHz
(five times the 30.72 MHz sample rate). sky130 is kept as the reference kit and is synthesized
only.

The design has one top level, ``shorebird_prach``, and one hardened partition, ``prach_lane``,
placed four times (``u_lane0`` to ``u_lane3``). The top holds the spectrum buffer, the pass
controller, the peak picker and the configuration ring. Each lane correlates one root. Lanes 0
and 1 carry the first conjugate pair (u, 839 - u) of a pass, and lanes 2 and 3 the second.

What is seen at the ports, every format and every arbitration outcome is specified in the
Shorebird-PRACH interface document. This plan gives the structure, the floorplan, the clocking
and the derivation of the main sizes and margins. The requirements are in the block
implementation specification. The findings of the design review, with their fixes and covering
tests, are in the Design review table.

Data flow
---------

Ingress and spectrum buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spectrum arrives as 512 beats of two bins on the 64-bit ``spec_`` stream. A two-entry skid
buffer at the west pins takes the beats, so ``spec_ready`` comes from a flop. The framing logic
behind it counts beats. An early ``spec_last`` makes the writer fill the rest of the spectrum
with zeros without taking beats, and beats after beat 511 are dropped up to and including the
next ``spec_last``. Either case marks the spectrum with a framing error.

``spec_first`` marks beat 0 of each occasion's first spectrum, so that a lost beat or reset never
moves later occasion boundaries. The framing logic counts the spectra that it has written since
the last marker and compares the count with the occasion's length, which the pass control
latches when the occasion's first pass starts. The writer can take the beat 0 of a second
spectrum only once the first one's pass has started, so the length is known whenever the
framing logic decides on a beat 0. A marker inside a
spectrum ends it with zeros, and a marker while the occasion still expects spectra makes the
writer end the occasion with one zero spectrum before it takes the marked beat (release 1.1;
release 1.0 wrote one zero spectrum per missing spectrum). Beat 0 without a
marker while no occasion is open is discarded, which after a core reset drops the rest of an
interrupted occasion. The interface document gives the rules and their error counts.

The spectrum buffer is four single-port 256x32 banks. Bin k is in bank k[1:0] at row k[9:2], so
a beat writes one bank pair (banks 0 and 1 for an even beat, 2 and 3 for an odd one). The pass
reader takes one bin a cycle and has priority. The writer writes a beat in any cycle in which
the reader is not on that pair. The reader stays two cycles on each pair, so the writer keeps
pace with it at one beat every two cycles.

The buffer holds one spectrum slot. A bin is rewritten only after the last pass of the spectrum
held there has read it, so the next spectrum follows the reader into the slot. A pass starts as
soon as the bins it needs are written (cut-through), and the reader never overtakes the writer.

Read data is registered at each bank's pins, then passes a three-stage read pipeline into a
five-entry output queue. Reads are issued only against free queue entries, so the broadcast can
stop in any cycle without losing a bin.

Passes and pass tags
~~~~~~~~~~~~~~~~~~~~

A pass broadcasts one spectrum to the four lanes at one bin a cycle, with one root per lane, and
takes 1,024 cycles. In 4-root mode every spectrum gets one pass. In 8-root mode it gets a second
pass from the buffer with the other four roots. An occasion is ``repetitions`` x ``antennas``
spectra (1 to 32), counted by the pass controller.

Every broadcast frame carries a 16-bit pass tag (occasion number, pass, first and final spectrum
of the occasion, mode, location parity, profile shift, drain). An IFFT output frame leaves a lane
during the next input frame, so each lane stage takes its parameters from the tag that reaches
it and never from a live register. The lane keeps the tags of frames in flight in a four-entry
queue. The pass controller keeps the current configuration for new passes and a three-entry
queue of occasion records (occasion, sequence number, mode, N_CS, guard, threshold factor,
framing error) for the picker. A new occasion does not start while that queue is full.

An occasion's last outputs leave the lane only during the second frame after its final spectrum
(section Lane timing), so the picker finishes an occasion only after the next occasion's first
frame has started. With one-spectrum occasions back to back, three occasions are therefore in
flight before the oldest one finishes. A queue of two entries deadlocked there, because the
third occasion waited for a record and the oldest waited for the third occasion's frame.

Within an occasion the IFFT waits for the next spectrum. After an occasion's final spectrum the
controller owes two frames, which push the last outputs out. Two are needed because the last
word of a frame is formed 1,056 advances after the frame's last bin, so one frame of 1,024 bins
leaves the last 16 words unformed. Release 1.0 sent a drain frame of 1,024 zero bins as an owed
frame only if the next spectrum's bin 0 was not yet in the buffer, so a spectrum that began and
then paused held the ended occasion's reports (design review, ER-4). Since release 1.2 an owed
frame runs over a spectrum with 32 beats written, so that the second one delivers the 32 bins
that the last words need without waiting, and the first one is a guarded pass. The first
decision waits up to 128 cycles for a begun spectrum to reach 32 beats, and the second up to
256, also for a spectrum not yet begun when the first owed frame was a pass, so that a short
pause between two spectra puts no drain frame in front of the later one. Otherwise a drain frame
is sent (interface document, section Report latency). A drain frame is never cut short, and
carries the tag of the occasion's final spectrum, with drain set to 1 and pass, first and final
set to 0.

A guarded pass reads its spectrum as it is written, as every pass does, so a spectrum sent at
full rate costs no extra time. The buffer counts the cycles in which the guarded pass waits for
a bin that is not written. At 640 (1,024 in 8-root mode, whose sources may send one beat every
four cycles) it cuts the pass: the rest of the frame is read as zeros
without waiting, the slot is not released, and the controller repeats the pass from bin 0 with
the same tag and roots, as the second owed frame. In 8-root mode the second pass is held until
the guarded first pass has run or its repeat has started, so the passes keep their order. The
guarded pass is always the first pass of an occasion, whose accumulation writes the profile
without reading it, so the repeat overwrites every word that the cut pass wrote. A configuration
is not made current while a guarded pass is queued or running or its repeat is due, so the
repeat has the roots and the mode of the cut pass. Where the cut pass was also the last pass of
its group in the occasion, the lanes read out its profile as usual, so the controller marks the
occasion's record, and the picker takes that group-0 readout and drops it (section Peak picker
and reports). The lanes are unchanged.

The limits of 128, 640 and 256 cycles share out the specification's 2,800 cycles in 4-root mode.
With the 2 + 2 cycles of the two decisions, the guarded pass's 1,024 reads, the 32 bins of the
second owed frame and 536 cycles for the readout and the report, the last report leaves at most
2,620 cycles after the final pass's last read, and 2,636 after the last beat of a final spectrum
written alongside its pass. A guarded pass over a spectrum that begins at the decision and comes
at one beat every three cycles waits about 420 cycles, which the 640 cover. In 8-root mode a
spectrum at one beat every four cycles makes the guarded pass wait about 900 cycles, hence 1,024
there. In 8-root mode, where a cut pass was the last of group 0, the repeat's writes wait for
the lanes' readout of the cut pass (section Lane, bank rules), which holds the broadcast for up
to 512 cycles.

A configuration from the ring is staged, its roots are inverted serially (q = u^-1 mod 839, one
load cycle and q steps a root, at most 3,356 cycles for four roots), and it becomes current at
the first occasion boundary after that at which no occasion whose marked beat came before it is
still to start its passes. Each skid buffer entry carries a flag that is set when its beat is
taken while a configuration is staged, and a flagged marked beat that begins an occasion waits
at the head until that configuration is current. Every occasion is therefore processed with the
configuration staged last before its marked beat was accepted, and a staged configuration waits
at most for the occasions already taken (interface document, section When a configuration takes
effect).

Lane
~~~~

Every lane input is registered at its pin, and the datapath from that register to the profile
write advances only on an accepted broadcast beat. All its pipeline registers are clock-gated
with the advance, so a stall of the broadcast freezes the lane without a per-bit hold mux.

Root generator
   The ZC generator produces exp(+j pi P/1678) for every bin by a second-order phase recursion in
   units of pi/1678 (3,356 steps a turn). One quarter-wave table of 840 entries gives both cosine
   and sine. The start increment depends on the parity of q, and bins 839 to 1023 get a zero root.
   The generator takes four advances from its step register to its output register.

Conjugate multiply
   The bin is multiplied by the conjugate of the root and rounded to 16-bit I and Q, in three
   pipeline stages. From release 2.0 these are the operands with their sums (a + b, c + d,
   c - d), three products, and the rounded and saturated sums. Release 1.2 and earlier formed
   four products, then the rounded sums, then the saturation.

IFFT
   A 1,024-point radix-2^2 single-path delay feedback pipeline (natural order in, bit-reversed
   order out) of five stages, each a BF-I, a BF-II and, in the first four, a twiddle multiplier.
   Output index t of a frame is in the output register 1,045 advances after the advance that took
   the frame's bin 0 (delay lines of 1,023 words and 22 registers). The scaling is a fixed halving
   in every butterfly. A twiddle multiplier takes three advances. From release 2.0 it registers
   the sample with the sum of its parts and the coefficient with its sum and difference, forms
   three products (c(a + b), a(s - c) and b(c + s) for sample a + jb and coefficient c + js), and
   rounds and saturates their sums. The results are exact integers, so they equal the four-product
   form of release 1.2 bit for bit.

Profile accumulation
   Magnitude squared, shifted right by the tag's profile shift, is accumulated with saturation in
   two single-port 256x64 banks. The first spectrum of an occasion writes without reading. During
   the final spectrum the lane sums the final entries for the noise floor and records whether any
   accumulation of the occasion clipped.

Readout
   After the final spectrum's last write the lane reads the profile out on ``pdp_`` as a header
   beat and 512 data beats in natural delay order, each data beat carrying the entries of delays
   d and d + 512. In 8-root mode group 0 and group 1 are read out one after the other.

The IFFT delay lines of 128 words and longer are in the four two-port 256x32 macros. Each macro
is a circular buffer whose read address leads its write address by (259 - depth) mod 256, which
is never zero, so no row is read and written in one cycle. The lines of 64 words and shorter are
flops, 127 words or 4,064 bits in all. Below 16 words a line is a shift register behind one clock
gate. From 16 words up (release 2.0) it is a ring of 8-word shift registers (the last one 7
words), each behind its own clock gate, and an output register. Only the segment that holds the
oldest words is clocked on an advance, so a word waits one turn of depth - 1 advances in its
segment and one advance in the output register, as in a shift register of the full depth. A
counter of the advances since reset selects the segment. In release 1.2 and earlier every line
was one shift register, so all 4,064 bits were clocked on every advance.

.. list-table:: IFFT delay-line memory map
   :header-rows: 1

   * - Stage
     - Butterfly
     - Depth
     - Storage (under ``u_ifft``)
     - Read lead
   * - 0
     - BF-I
     - 512
     - two macros in series, ``g_stage[0].u_bf1.u_delay.g_two_macros.u_first`` and ``.u_second``,
       256 words each
     - 3 in each
   * - 0
     - BF-II
     - 256
     - one macro, ``g_stage[0].u_bf2.u_delay.g_macro.u_line``
     - 3
   * - 1
     - BF-I
     - 128
     - one macro, ``g_stage[1].u_bf1.u_delay.g_macro.u_line``, all 256 rows in rotation
     - 131
   * - 1 to 4
     - the rest
     - 64, 32, 16, 8, 4, 2, 1
     - flops
     -

In 4-root mode one profile of 1,024 32-bit entries spans both banks. A 64-bit word holds the
outputs t = 2w and 2w + 1, which are delays d and d + 512 with d = bitrev9(w), so a read-add-write
costs one read and one write a word. The words are visited in output order (visit index i = w),
but the location of visit i alternates between occasions. In occasions of even number the
location is i, in odd ones bitrev9(i), and the bank is i[0] XOR i[8]. The readout of an occasion
visits the delays in natural order, which is the location order of the next occasion's
accumulation. The next occasion's first-spectrum writes therefore follow the readout through the
same locations, and a write is let through only once the readout has passed its location. The
accumulation reads a word when its first output arrives and writes the sum back through the
write FIFO, so the two banks together see one read and one write per two advances.

In 8-root mode a lane holds two profiles of 16-bit entries, one per bank (bank = pass). A word
holds four consecutive outputs (t = 4w to 4w + 3), so a bank sees one read and one write per
four outputs. Each bank has a whole pass of slack between its readout and the next writes to it.

Each bank is shared by three requesters. The accumulation read cannot wait and always wins, the
readout read comes next, and the write at the head of the write FIFO takes the cycles left. The
FIFO has eight entries. ``st_hold`` comes from a flop and is high when the FIFO holds three or
more entries, or when its head is an 8-root write whose bank has a readout running or queued. It
holds the broadcast for all four lanes.

A readout in one mode also blocks the next occasion's first writes in the other mode. A 4-root
readout covers both banks and holds back every 8-root write, and an 8-root readout holds back
the 4-root writes to its bank, which soon fill the FIFO. ``st_hold`` therefore rises for about
512 cycles once per change of mode (511 cycles in simulation). Without report back-pressure and
without a change of mode ``st_hold`` never rises.

Lane timing
~~~~~~~~~~~

The lane's stages are timed in advances. Advance a_k of a frame is the one in which the lane's
input register holds the frame's bin k, and the count runs on into the frames that follow.

.. list-table::
   :header-rows: 1

   * - Event
     - Advance
   * - bin k's conjugate product enters the IFFT
     - a_(k+7)
   * - IFFT output index t is presented to the accumulation
     - a_(1053+t)
   * - 4-root word w (outputs 2w and 2w + 1) is formed
     - a_(1057+2w)
   * - 8-root word w (outputs 4w to 4w + 3) is formed
     - a_(1059+4w)

A formed word is written two cycles later if its bank is free, and otherwise waits in the write
FIFO. The last 4-root word of a frame is therefore formed at a_2079, 1,056 advances after the
frame's last bin.

Peak picker and reports
~~~~~~~~~~~~~~~~~~~~~~~

The top queues each lane's profile stream in a six-entry FIFO next to the lane and feeds the
picker when all four heads are present. The FIFO lowers ``pdp_ready`` at two entries, and the
other four take the beats still on their way from the lane. The picker takes the four header
beats, forms each root's threshold (mean x factor / 8, by a serial multiplier that finishes in
16 cycles) and then scans the 512 beats of the two pairs in lockstep, one beat a cycle.

Each cyclic-shift window is scaled by 1024/839 and widened by the Doppler guard G. Window 0 sits
at the start of the profile and windows v >= 1 are counted down from its end, because the
cyclic shift is an advance (TS 38.211, section 6.3.3.1). Window 0 is [0, floor(ncs x 1024/839))
and window v >= 1 is [1024 - c(v), 1024 - c(v - 1)) with c(v) = ceil(v x ncs x 1024/839). The
edges of windows v >= 1 are rounded up because a user at zero delay peaks up to one bin below
1024 - v x ncs x 1024/839. With the edges rounded down that peak lay before the window's start
on both roots, and the pair test refused the user. At the start of an occasion the picker
divides ncs x 1024 by 839 serially, and during the scan the trackers step from one edge to the
next by the quotient and the remainder.

The widened window is the raw window shifted down by G, so the widened windows tile and one
running maximum per root and per half-profile stream is enough. The lower stream (delays below
512) and the upper stream (delays 512 and up) each have a tracker, and a 32-bit compare and
select updates every maximum each cycle. Window 0's start, which wraps to the end of the
profile, and the window that straddles delay 512 are held as partial maxima and completed after
the scan. When a window closes on both roots of a pair the picker tests it, and a user is
reported when both maxima pass their thresholds and their midpoint lies in the window's core.

A readout that follows a cut pass (section Passes and pass tags) carries the occasion's own
number. When the occasion's record is marked, the picker takes its header and 512 beats at one
a cycle without scanning them, and then waits for the next header of group 0, which is the
repeat's.

Reports go into a 16-entry report FIFO and leave through an output register and skid entry at the
east pins. Every occasion ends with one end-of-occasion report per root group. When the FIFO
fills, the picker stops taking beats, the profile FIFOs fill, ``pdp_ready`` falls, the lanes'
readouts stop, their write FIFOs fill, ``st_hold`` rises and the broadcast stops. The spectrum
buffer then fills and ``spec_ready`` falls. Nothing is dropped anywhere on this chain.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring is a chain of sixteen 8-bit registers on ``ring_clk``, with shift, capture and update
operations from the host. An accepted update loads the held configuration word, which a
four-phase request and acknowledge handshake through two-flop synchronizers moves into the core
domain. The core commits the word only when the handshake completes. The status counters cross
back by a second handshake that runs continuously. The ring takes a copy two ``ring_clk``
edges after its synchronizer sees the request, 3 ring cycles less 2 to 3 core cycles after the
load, and the next copy 6 ring cycles (240 ns) later. A capture on the edge of a take still
reads the older copy, so a captured copy is at most 9 ring cycles less 2 core cycles (347 ns)
old.

Memories
--------

There are 28 IHP macros. Every one is reached through a kit wrapper, and the wrappers
(``sram_sp_256x32``, ``sram_2p_256x32``, ``sram_sp_256x64``, ``clock_gate``) are the only
kit-specific RTL, in ``rtl/ihp`` and ``rtl/sky130``. ``sync_2ff`` and ``reset_sync`` are common
RTL.

.. list-table::
   :header-rows: 1

   * - Use
     - Level
     - Wrapper
     - IHP macro
     - Count
     - sky130 reference
   * - spectrum buffer
     - top
     - ``sram_sp_256x32``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4
     - sky130_sram_1kbyte_1rw1r_32x256_8, port 0
   * - IFFT delay lines
     - lane
     - ``sram_2p_256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4 per lane
     - same macro, port 0 writes, port 1 reads
   * - power-delay profile
     - lane
     - ``sram_sp_256x64``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2 per lane
     - two 32x256 macros side by side

Every wrapper reads synchronously. The data of a read issued in cycle t is on ``rdata`` in cycle
t + 1 only, and the using module captures it there in a flop with no logic ahead of it. On IHP
the ``*_DLY`` inputs are tied to 1 and the BIST inputs are held inactive. The 2P macro has no
collision handling, which the delay lines avoid by their address lead. The sky130 macro reads
after the falling edge, and that half-cycle behaviour stays inside the sky130 wrapper and its
constraints.

Clocks
------

``core_clk`` (153.6 MHz, 6.51 ns) times everything except the ring. ``ring_clk`` (25 MHz, 40 ns)
is asynchronous to it and times the ring chain, its flags, the held configuration word and the
ring side of both handshakes. The only signals that cross are the handshake bits (request and
acknowledge of both handshakes, and the core's request for the held word after its reset), each
through a ``sync_2ff``, and the configuration and status words, which are held stable from
request to acknowledge. The constraints bound each crossing word to one core period,
without clock latency, so its skew stays below a synchronizer's delay.

``core_clk`` has one tree. It enters at the north pins and runs down the channel between lanes
0 and 1 to a trunk buffer at the spine's north edge, next to the lanes' clock pins. From there
the tree builder grows one tree over the spine and balances the spine's registers against the
lanes' insertion delay, which the lane's timing view gives as its clock tree path. The H-tree
at the spine's centre that was planned first had its taps balanced one by one, the lanes then
ran 2.4 ns behind the spine's registers and hold repair filled the spine to 83%, so it was
dropped. On the release layouts (``make clock-tree-report``, ``runs/clock_boundary.rst``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - Cells
     - Sinks
     - Insertion, slow (skew)
     - Insertion, fast (skew)
   * - lane ``core_clk``
     - 22
     - 370 buffers, 2,243 inverters, 67 clock gates
     - 8,442 flops, 10 SRAMs
     - 1.89 to 2.49 ns (596 ps)
     - 0.79 to 1.00 ns (205 ps)
   * - top ``core_clk``
     - 26
     - 3,069 buffers, 86 clock gates
     - 6,198 flops, 4 SRAMs, 4 lane pins
     - 3.40 to 4.31 ns (905 ps)
     - 1.38 to 1.68 ns (307 ps)
   * - top ``ring_clk``
     - 8
     - 61 buffers
     - 305 registers
     - 1.58 to 1.76 ns (189 ps)
     - 0.62 to 0.69 ns (75 ps)

The skews count the SRAMs' internal clock delay. The lane pins are reached eight buffer levels
from the port, at about 1.56 ns at the slow corner, and the spine's registers hang from levels
24 to 26. In flat timing all 40,010 ``core_clk`` registers clock within 564 ps of each other at
the slow corner, and each lane's latest register 0.14 to 0.19 ns before the spine's latest
(``make clock-skew``). The lane's view gives about 0.16 ns less insertion than the lane alone
measures, which the top's flat timing covers. ``ring_clk`` drives its own tree for the ring
logic at the spine's centre. Leaves take at most eight sinks.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and released through a
two-flop ``reset_sync`` in their own domain. The top and every lane have their own core reset
synchronizer. In ``test_mode`` the synchronizer is bypassed and the pin drives the reset tree, so
that scan controls it. Only control flops have a reset, and datapath flops have none.

The minimum lengths come from the two handshakes, whose synchronizers must see the reset domain's
request or acknowledge fall before that domain can raise it again.

* ``core_rst_n`` low for at least 160 ns. A core reset drops the status request and the
  configuration acknowledge at once. The ring side must see the drop through its two-flop
  synchronizer (two ring_clk edges) and answer with its own flop (one more edge). Allowing one
  further period for the phase of the assertion against ``ring_clk`` gives four ring_clk periods
  (160 ns). Both handshakes then restart from their idle state on both sides. From release 3.0
  the core keeps its status copy unchanged while it is in reset, because until the ring has seen
  the drop it can still take that copy. The copy's load enable is the AND of the reset, a flop
  that the reset clears and the inverted output of the acknowledge's synchronizer, which has no
  core reset, so whatever the delays of the reset's branches the reset can only lower it; after
  the release the core loads the copy once the ring's acknowledge is seen low.
* ``ring_rst_n`` low for at least 80 ns. A ring reset drops the configuration request and the
  status acknowledge at once. The core sees the drop through its synchronizer in at most three
  core cycles and answers in one more (26 ns). We set the minimum to two ring_clk periods
  (80 ns, 12 core cycles), so that every ring-domain flop is held over at least one whole
  ``ring_clk`` period as well.

When both resets are asserted together the longer minimum (160 ns) applies. What each reset
clears, what the host sees and the first access after release are specified in the interface
document, section Resets.

Modes and scan
--------------

There are two modes. In ``func`` both clocks run at their own rates with ``scan_en`` and
``test_mode`` low. In ``shift`` both clocks run at 40 ns (25 MHz) with ``scan_en`` and
``test_mode`` high. Both test controls are static within a mode.

Every flop is a scan flop except the taps of the flop delay lines after the first of each
segment. A short line is one segment and a ring has one per clock gate. In shift every clock gate
is open, so each bit of a segment already shifts from tap to tap, and it is stitched as one chain
segment that enters at tap 0's scan input and leaves at its last tap (``runs/scan_segments.rst``).
The chains are stitched after placement so that each follows the flops' places. Each lane has
eight chains on ``core_clk``. The top has eight chains, and top chain
i runs through the top's own segment i and then through lane chain i of lanes 0, 1, 2 and 3, so
``scan_in[i]`` and ``scan_out[i]`` of the top are the ends of one chain. The ring-domain flops
lead chain 7, so ``scan_in[7]`` is timed with the ring interface. A lockup latch, open while the
launching clock is low, sits wherever a chain passes from one clock tree to another. At the top,
each lane scan input is gated with the lane's scan enable (the routed top's ECO), so that in
functional mode the lanes' scan inputs hold the RTL's 0. No chain
ends on a synchronizer's first stage, because that flop would then drive a port or another
clock's flop.

Clock gating
------------

Every register enable that covers a wide word (delay lines, IFFT stages, accumulator, readout,
buffer registers, picker and FIFO entries) uses a ``clock_gate`` instance, never a per-bit
feedback mux, because the cell area is mostly the flops of the short delay lines and a mux per
bit would not fit the outline. The gate is a latch-based integrated clock gate (IHP
sg13g2_slgcp_1, sky130 sky130_fd_sc_hd__sdlclkp_1). Its test enable must be ``scan_en``, so
that every gated flop shifts in ``shift`` mode.

Power
-----

Release 1.2's block takes 433.7 mW in sign-off's power check (workload activity, typical corner,
extracted wires), 102.9 mW in each lane and 22.2 mW in the spine (``runs/power_breakdown.rst``).
In a lane, register internal power is 49.3 mW, the SRAMs 21.6 mW, logic 14.9 mW and the clock
network 14.4 mW. The flop delay lines of 64, 32 and 16 words take 27.4 mW of the register power
and 4.7 mW of the clock network, because every one of their 3,584 flops is clocked on every
advance, and the lane advances in about 1,023 of every 1,024 cycles of the workload. Release 2.0
therefore aims at the clocks of those lines first. The SRAMs are delay lines and profile banks
whose every read and write is used, and the lane's other registers are already gated with the
advance, so neither offers much.

.. list-table:: Release 2.0 changes, expected savings per lane and what release 2.0's runs measured
   :header-rows: 1

   * - Change
     - Expected power
     - Expected cell area
     - Basis
     - Measured
   * - Delay lines of 16 words and more as rings of 8-word clock-gated segments
     - -24 mW
     - +13,000 um2
     - 9 of 64, 9 of 32 and 9 of 16 words clocked per advance; 448 more scan flops (segment
       heads), 14 clock gates
     - -23.4 mW in the three lines; +6,700 um2 in synthesis and the 448 scan flops
   * - Three multiplications per complex product (twiddles and conjugate multiply)
     - -2 mW
     - -34,000 um2
     - one of four multipliers (184,000 um2 of twiddle products, 53,000 um2 of conjugate
       multiply) less the pre-add registers
     - -0.7 mW; -27,300 um2 in synthesis
   * - Clock-tree clusters of 120 um instead of 60 um
     - -2 mW
     - -6,000 um2
     - 2,021 tree cells instead of 2,613 on release 1.2's placement
     - 2,330 tree cells with the 14 new gates' subtrees; the clock network -4.2 mW with the
       ring's gates
   * - Total
     - -28 mW (75 mW a lane, about 320 mW for the block)
     - -27,000 um2
     -
     - -25.4 mW (77.5 mW a lane, 332.2 mW for the block); -13,700 um2 of routed cells, of which
       6,200 um2 from these changes and the rest from the layout's smaller hold margin

Release 2.0's goals are at most 92 mW a lane and 390 mW for the block, in the same check. Smaller
candidates that were not taken: gating idle units between passes (the lane is idle for under 0.1%
of the workload), and constant-coefficient products in the last twiddle stage (16 angles), which
would save about 20,000 um2 and is left for a later release.

Power grid
----------

The lanes' grid is on Metal5 and TopMetal1 and the lane's signals route on Metal1 to Metal5.
Metal1 rails follow the rows and TopMetal1 straps (4 um wide, 60 um pitch) cover the lane and are
its supply pins. Over every SRAM, Metal5 straps (2 um wide, 20 um pitch) cross the macro's
upright Metal4 supply pins and join them to TopMetal1.

The top routes signals up to TopMetal1 and uses TopMetal2 for power only. TopMetal1 straps come
in VDD and VSS pairs (4 um wide, 60 um pitch, 6 um apart), and their offset centres one pair in
the channel between the lanes. TopMetal2 straps (4 um wide, 40 um pitch, 10 um apart) cross the whole die,
lanes included, and connect to the lanes' TopMetal1 pins. The SRAMs of the spine get the same
Metal5 straps as in the lanes.

The specification's static IR-drop limit of 3% per rail is shared out between the levels, since
their drops add. A lane is allowed 2.0% from its TopMetal1 pins down to the cells, and the top
1.0% from its TopMetal2 pins to the lanes' pins and its own cells.

TopMetal2 lines wider than 5 um must keep 5 um from a parallel neighbour over 50 um (the kit's
TM2.bR). Our TopMetal2 straps are 4 um wide, under the width at which the rule applies, and they
keep 10 um anyway. The spacing is measured on the final layout.

Floorplan
---------

The die holds two rows of two lanes on either side of a horizontal top spine that runs from the
west edge to the east edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_lane0``
     - north-west
     - R0
   * - ``u_lane1``
     - north-east
     - MY
   * - ``u_lane2``
     - south-west
     - MX
   * - ``u_lane3``
     - south-east
     - R180

The lanes are one abstract in four orientations, so every lane's pins face the spine and cluster
at its corner nearest the die centre. The channels between lanes 0 and 1 and between lanes 2
and 3 are 25 um wide, the specification's largest plain channel, and carry only routing (the
ring, the test signals, the resets and the ``core_clk`` trunk) from the north pins to the spine.
The die is two lane widths and the channel wide, and two lane heights and the spine high. The
floorplan sets the lane's width from its synthesized cell area and the spine's height from the
top's, both at 66% and both allowing for the growth that the tree and the repairs bring (4% in
the lane, 22% in the spine; 5% and 18% in release 2.0). The plan's outline was a 1,500 x 1,000 um lane and a 260 um spine,
a die of 3,025 x 2,260 um. Synthesis needs more (section Sizing).

The spine carries the spectrum ingress at its west end, the four buffer SRAMs in two pairs against
its north edge at the die's west and east ends, the broadcast and lane hop registers and the
peak picker near the centre, and the report egress at its east end. With the banks at the ends
only the stream ports pass below them, and the spine's height follows from its cells at 66%
(``runs/area_recovery.rst``). The spectrum pins are on the
west edge at the spine, the report pins on the east edge at the spine, and the ring, clock, reset
and test pins on the north edge at the channel.

Every IHP macro has all its pins on one long edge, so a lane's six SRAMs cannot line its edges.
They form a stack along the lane's outer (die-edge) side in three pairs whose pin edges face each
other across a pin channel. From the far end to the spine these are the stage-0 BF-I pair
(the 512-word line), the pair of the 256-word and 128-word lines, and the profile pair. The
macros block Metal1 to Metal4, so every signal of a pair leaves its channel on Metal3 and
Metal5. The channels of the delay-line pairs are 60 um, and the profile pair's is 100 um for
its 64-bit ports, since a 60 um channel overflowed in global routing. The stack is then about
1,005 um high and 785 um wide, and the lane 1,030 um high. The pin channels hold the read-data
registers and open toward the logic area, which fills the lane between the stack and the die
centre. The lane's pins sit on its spine edge within 400 um of the die-centre corner. Every
macro has a 5 um keep-out.

Sizes and margins
-----------------

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area (with buffers and clock cells, without fill or taps) over
the placeable area, which is the core less the macros and their keep-out. It is 66% in every
lane and in the spine. This is the customary measure for a partition that is mostly macros.
Counting the macros in would put the die 9.7% over the area limit at the same cell estimates.

.. list-table:: Planned outlines
   :header-rows: 1

   * - Level
     - Outline
     - SRAMs
     - SRAMs with keep-out
     - Placeable
     - Cell area at 66%
     - Cell estimate
   * - ``prach_lane``
     - 1,500 x 1,000 um (core 1,492 x 992 um)
     - 0.571 mm2
     - 0.616 mm2
     - 0.86 mm2
     - 0.57 mm2
     - 0.55 mm2 (28,000 cells)
   * - top spine
     - 3,025 x 260 um
     - 0.198 mm2
     - 0.220 mm2
     - 0.54 mm2 (after the lanes' keep-out)
     - 0.35 mm2
     - 0.34 mm2 (22,000 cells)

At these estimates the die is 3,025 x 2,260 um = 6.84 mm2, 2.3% under the specification's
7 mm2. The lane's height is set by the SRAM stack, so only its width can follow the cell area,
at about 987 um2 of rows a micron. The plan counted about half of a lane's cell area as the
4,064 scan flops of the short delay lines (about 0.26 mm2), which is why enables use clock gates.
Trial synthesis gave about 1.5 times the lane's estimated cell area and put the die over the
limit, which is open (section Sizing).

Timing budgets
~~~~~~~~~~~~~~

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV (late derate 1.05, early
0.95) and 0.2 ns setup uncertainty, and hold also at the fast corner with 50 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Consequence
   * - flop to flop
     - 6.51 - 0.2 = 6.31 ns, less 5% on the data path and clock skew, about 5.9 ns
     - 16x16 products take their own pipeline stage, and a 32-bit compare and select is one
       stage
   * - SRAM read
     - clock to output 5.2 to 5.3 ns, 5.57 ns with the late derate, leaving about 0.7 ns for
       wire, setup and skew
     - read data goes straight into a flop at the macro's pins
   * - SRAM inputs
     - hold of up to 0.4 ns (fast corner) and 1.0 ns (slow corner) on address and data
     - delay cells are expected on those inputs
   * - spectrum inputs
     - 6.51 - 2.9 = 3.6 ns inside
     - registered in the skid buffer at the west pins, ``spec_ready`` from a flop
   * - report outputs
     - 6.51 - 3.6 = 2.9 ns inside
     - ``rpt_valid`` and ``rpt_data`` from flops at the east pins, ``rpt_ready`` reaches one clock
       gate and the control flops only
   * - ring ports
     - 40% of 40 ns, 16 ns outside and 24 ns inside
     - none
   * - lane ports
     - 60% of the period (3.9 ns) outside the lane, 40% (2.6 ns) inside
     - every lane port is registered next to its pin, so each spine hop is flop to flop. The
       top's share was meant for clock to output and up to 400 um of spine wire, with the top's
       registers next to the lane. In the routed top only the broadcast registers are (within
       135 um); the configuration, status and profile registers stand up to 1,275, 706 and
       466 um away. The budget rests on flat timing, which keeps at least 2.6 ns of setup
       slack on every data path through a lane pin at the slow corner (``make
       boundary-report``, ``runs/clock_boundary.rst``).
   * - other ports, and every port in ``shift``
     - 40% of the period
     - none

Latency
~~~~~~~

The specification limits the time from the last spectrum bin of an occasion in to its detection
report out to 2,800 cycles for a four-root pass without contention. The writer of the spectrum
buffer keeps pace with the reader at one beat every two cycles, so a spectrum that the source
sends while its own pass runs is written alongside that pass, and its last beat is accepted
about 1,009 cycles into it. From the last beat of a final spectrum written alongside its pass
the report is then about 1,650 cycles away. A spectrum that the source sends while a drain frame
runs is written ahead of its pass, and so is every later one while the source then sends back to
back; its final pass then waits for the pass over the spectrum before (interface document,
section Report latency).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - reads of the final spectrum left after its last beat
     - about 15
   * - occasion boundary before the first owed frame, and the wait for 32 beats of the next
       spectrum when it comes at full rate
     - 2 + about 25
   * - root and multiply stages, the IFFT and the accumulation, from the last bin to the last
       word (section Lane timing, fed by the owed frames)
     - 7 + 1,045 + 4 = 1,056
   * - write of the last word and start of the readout
     - about 3
   * - readout, header and 512 beats
     - 513
   * - picker, report FIFO and egress
     - about 20
   * - spine and port registers (buffer read pipeline, hops, pin registers)
     - about 12
   * - total
     - about 1,650 of 2,800

The sign-off bench check, ``+test=workload``, measured ``report_latency_cycles`` 1,640 on
release 1.2's RTL (1,609 on releases 1.0 and 1.1, which started the next spectrum's pass without
the wait for 32 beats). The
testbench counts from the last accepted beat of the final spectrum to the acceptance of the
occasion's end-of-occasion report, on the workload's first occasion of two spectra sent back to
back with ``spec_valid`` and ``rpt_ready`` held high. The bounds whatever the source does after
the last beat are derived in the interface document (section Report latency), and the bench's
paused-source cases measure them (``tb/README.rst``). The architecture plan's estimate of about
2,630 cycles assumed that all 1,024 reads of the final spectrum remain after its last beat,
because that beat would wait for the previous pass to free its slot. Since the writer runs at the
reader's pace, only about 15 reads remain.

Throughput
~~~~~~~~~~

A four-root pass takes 1,024 cycles. Within an occasion the next pass is queued while the
current one runs, so passes start 1,024 cycles apart in both modes. At an occasion boundary the
pass controller waits until the reader is idle before it decides, which makes the spacing 1,026
cycles. The second pass after a boundary (an 8-root spectrum's second pass, or an occasion's
second spectrum) is the second owed frame, which is also decided once the reader is idle, so it
starts 2 cycles later. One-spectrum 8-root occasions are therefore 2,052 cycles apart and
four-spectrum 4-root occasions about 4,100. Making a new configuration current takes a cycle of its own, so a boundary
at which that falls in the cycle of the decision is 1,027 cycles long. Occasions of one mode
follow each other with no readout hold, because the alternating location order lets the next
occasion's writes follow the readout. A change of mode costs about 512 cycles of held broadcast
(section Lane). An 8-root spectrum takes two passes (2,048 cycles).

The testbench reports the mean spacing of four-root pass starts within an occasion
(``pass_cycles``) and the mean spacing of end-of-occasion reports (``occasion_cycles``) over the
sustained workload. The sign-off bench check, ``+test=workload``, measured:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Expected
   * - ``pass_cycles``
     - 1,023 (1,023.33 over three pairs; 1,024 on release 1.1)
     - 1,024, with the first pass of an occasion now a few cycles later against its spectrum
   * - ``occasion_cycles``
     - 1,283
     - about 1,283, the mean over one occasion of two spectra and three of one, (2,052 + 3 x
       1,026)/4, with the reports moving by a few cycles with the picker's scan
   * - ``report_latency_cycles``
     - 1,640 (1,609 on release 1.1)
     - about 1,650 (section Latency), limit 2,800

Sizing
------

``LANES`` (a localparam in ``prach_pkg``) is the number of bins a lane takes a cycle. It is 1,
the smallest value of its range. ``LANES`` = 2 would turn the IFFT into two 512-point pipelines
with a final radix-2 stage and double the flop delay lines to 8,128 bits. The die is already
over the specification's area at 1 (section Outline budget), so 2 was not built and the RTL
supports only ``LANES`` = 1.

The release's netlists are synthesized at the IHP slow corner with registers kept as written
and before the scan swap. The cell counts below are standard cells only, without the SRAMs and,
at the top, without the lanes. The synthesized figures are those of ``make area-breakdown``
(``runs/area_breakdown.rst``), which gives the same tables on the netlists of the release's
clean checkout of commit 052eef8, and the release's whole runs recorded the same cell counts
(``synth_cells`` in ``runs/signoff.csv``). The routed cell areas are the ``cell_area_um2`` of
those whole runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Planned cell area
     - Synthesized cell area
     - Routed cell area
     - Flops
     - Clock gates
     - SRAMs
   * - ``prach_lane``
     - 28,000
     - 46,025
     - 0.55 mm2
     - 0.769 mm2
     - 0.924 mm2
     - 8,442
     - 67
     - 6
   * - ``shorebird_prach`` (spine)
     - 22,000
     - 19,881
     - 0.34 mm2
     - 0.442 mm2
     - 0.671 mm2
     - 6,502
     - 86
     - 4

The whole design is 203,981 cells (four lanes and the spine), against the plan's 134,000. The
lane has 1.6 times its estimated cells and 1.4 times its estimated area. The IFFT holds 69% of
the lane's cells and area (31,636 cells, 0.533 mm2, ``runs/area_breakdown.rst``), and its flop
delay lines alone take 0.212 mm2 with their 4,064 flops. The scan swap leaves 3,840 of the
lane's flops plain, the taps of those lines after their first (``runs/scan_segments.rst``). The
spine has fewer cells than planned but more area, and over half of it is in the hop registers,
the pair trackers and the report FIFO. From synthesis to the routed layout the lane's cell area
grows by 20% and the spine's by 52%, through the scan swap, the clock trees and the repairs.

The lane does not fit the plan's outline. The first netlist of the lane filled the
1,500 x 1,000 um outline to 115% and placement stopped (``runs/lane_place_outline.rst``). Even
the release lane's 0.924 mm2 of routed cells need 1.40 mm2 of rows at 66%, where that outline
has 0.85 mm2. Before the area recovery the die was 4,465 x 2,410 um (10.76 mm2), and the
twiddle change, the delay lines' scan segments and the spine's banks at the die's ends brought
it to 3,945 x 2,380 um (9.39 mm2, ``runs/area_recovery.rst``). That is still over the
specification's 7 mm2 and stays open.

Release 2.0 (section Power) gives the lane 746,238 um2 and 42,898 cells in synthesis, 3.0% less
than release 1.2, with 8,604 flops and 81 clock gates (``make area-breakdown`` on release 2.0's
netlists, ``runs/release_2_0.rst``). The three-multiplier products took 28,400 um2 off, and the
ring lines put 6,100 um2 on, with 448 more segment heads to swap for scan flops. The top's spine,
which now synthesizes the logic of releases 1.1 and 1.2 as well, has 447,492 um2 and 20,228
cells.

Outline budget
~~~~~~~~~~~~~~

The die is two lane widths and the 25 um channel wide, and two lane heights (1,030 um, set by
the SRAM stack) and the spine high. In a lane the stack takes a column of about 800 um (inset,
the 784 um profile macros and their keep-out), which holds 0.57 mm2 of SRAMs and about
0.15 mm2 of rows in the three pin channels. Every further micron of lane width adds 1,022 um2
of rows. The spine's rows must hold the top's cells beside the four buffer SRAMs, which take
0.22 mm2 with their keep-outs.

On the release layouts the routed lane holds 0.924 mm2 of cells and the spine 0.671 mm2
(``cell_area_um2`` of the whole runs in ``make signoff`` on the clean checkout of commit
052eef8, ``runs/signoff.csv``). At 66% this gives lanes of 1,960 x 1,030 um (66.9%), a spine of
320 um (64.6%) and a die of 3,945 x 2,380 um (9.39 mm2). The utilizations are those of ``make
utilization`` in the same ``make signoff`` (``runs/own_checks.rst``), and the die is the top's
``die_area_um2`` in its whole run. Both levels sit at the utilization target, so the floorplan
alone can give back only the spine's last 1.4 points, about 0.02 mm2.

Release 2.0's lane is sized from its synthesized cells with a growth of 1.05 and its width
goes up in 5 um steps, which gives lanes of 1,945 x 1,030 um. The spine takes a growth of 1.18,
also in 5 um steps, and is 315 um high. Both levels repair hold with a margin of 0.05 ns, since
0.1 ns put over 1,600 buffers in the lane and 3,700 in the spine on endpoints that already met
hold. The die is 3,915 x 2,375 um (9.30 mm2), against release 2.0's goal of 9.0 mm2. The
leaner datapath saved less routed area than planned, and the spine took the logic of the two
ECOs (``runs/release_2_0.rst``, section Area). The goal stays open.

At the specification's 7 mm2 the die would be about 2,970 x 2,360 um with a 300 um spine,
so each lane would be about 1,470 um wide with 0.83 mm2 of rows, room for 0.55 mm2 of cells,
and the spine would have room for 0.42 mm2. That is 41% less cell area than today in the
lanes and 37% less in the spine. The lanes' stack columns alone take 3.3 mm2 of the 7 mm2,
with 2.3 mm2 of SRAMs in them. The die-area goal is a listed miss in ``signoff/pending``.

Release 3.0 derivative
----------------------

Release 3.0 keeps the function, the widths, the rounding and the lane's ports cycle for cycle,
and departs from the specification's memory map to save area. The release 2.0 lane spends 0.57 mm2
on six SRAMs and about 0.22 mm2 of synthesized area on the flop delay lines of 64 words and less,
half of it in the 64-word line. Release 3.0 moves that line into a macro and packs the two
longest lines two words a row into single-port macros, so each lane still holds six SRAMs and
the block 28. Release 2.0 stays the build with the specification's memory map.

Memory map
~~~~~~~~~~

.. list-table:: Lane memories, release 2.0 and release 3.0
   :header-rows: 1

   * - Line or use
     - Release 2.0
     - Release 3.0
     - Macro area, 2.0 / 3.0 (um2)
   * - stage 0 BF-I, 512 words
     - two two-port 256x32 in series
     - one single-port 256x64, two words a row (``delay_line_pair``)
     - 192,534 / 93,180
   * - stage 0 BF-II, 256 words
     - two-port 256x32
     - unchanged
     - 96,267 / 96,267
   * - stage 1 BF-I, 128 words
     - two-port 256x32, half used
     - one single-port 64x64, two words a row (``delay_line_pair``)
     - 96,267 / 50,489
   * - stage 1 BF-II, 64 words
     - flop ring of eight segments
     - one two-port 64x32 (``delay_line_sram`` with 64 rows)
     - 0 / 52,621
   * - lines of 32 words and less
     - flops
     - unchanged
     - none
   * - profile banks
     - two single-port 256x64
     - unchanged
     - 186,360 / 186,360

The macro area per lane falls from 571,428 to 478,917 um2. The new wrappers are
``sram_sp_64x64`` and ``sram_2p_64x32``, with sky130 counterparts on the lowest quarter of
the 32x256 macro (two side by side for the 64-bit one), so every bit of each SRAM has a
sky130 bit. The kit has the slow and fast Liberty, LEF, GDS and CDL of both new macros, and
sign-off's design and macros checks read them on a trial placement of the new lane.

The 64-word line uses the two-port scheme of the longer lines with 64 rows. Its read address
leads the write address by (67 - depth) mod 64 = 3, so no row is read and written in one cycle.

Two words a row
~~~~~~~~~~~~~~~

A single-port macro makes one access a cycle, so ``delay_line_pair`` makes exactly one access
on each advance and none on a stall. Counted from reset, even advances write and odd advances
read. Pair i holds the words of advances 2i and 2i + 1.

.. list-table:: Registers of a two-words-a-row line
   :header-rows: 1

   * - Register
     - Bits
     - Loaded
   * - ``odd``
     - 1
     - toggles on each advance, cleared by reset
   * - ``write_row``, ``read_row``
     - 8 or 6 each
     - step on each odd advance, reset to rows - 1 and to (rows + 2 - depth / 2) mod rows
   * - ``write_low``, ``write_high``
     - 32 each
     - the word of an even and of an odd advance
   * - ``read_pending``
     - 1
     - an odd advance happened in the cycle before
   * - ``ahead``
     - 64
     - the macro's read data, in the cycle after each read
   * - ``current``
     - 64
     - ``ahead`` on each odd advance

Pair i is written on advance 2i + 2 from ``write_low`` and ``write_high``, and read on advance
2i + depth - 3 into ``ahead`` one cycle later. It moves to ``current`` on advance 2i + depth - 1,
after the last word of pair i - 1 has gone, and the output is ``current``'s low word before an
even advance and its high word before an odd one. The output before advance n is thus the word
of advance n - depth, as in a shift register. The row is written again on advance 2i + 2 rows
+ 2, after the read, which holds for an even depth from 6 to 2 rows + 4 (512 words in 256 rows,
128 in 64). The macro's inputs come from registers and the advance, and its read data goes
only into ``ahead``.

Stalls
   Nothing moves on a stall except ``ahead``, which takes the read data in the cycle after an
   odd advance whether or not that cycle advances. A stall after an even advance leaves no
   read in flight. A stall of any length after an odd advance holds the captured pair in
   ``ahead``, and the next read waits for the next odd advance, which comes at least two
   cycles after the capture.

Resets
   A reset clears ``odd``, both rows and ``read_pending``. The macro, the write pair, ``ahead``
   and ``current`` keep their words, so for the first depth advances after a reset the line
   gives old words, as release 2.0's lines do (the flop lines keep their words and the
   two-port lines restart their addresses). A reset in the cycle after an odd advance loses that
   read's capture, which only feeds words of that undefined span.

Scan
   Every register of the line is a scan flop, and the macro is in no chain. In shift,
   ``scan_en`` opens the line's three clock gates as in the other lines. Shift and capture
   access the macro whenever ``adv`` happens to be set, which writes rows that are undefined
   after a test anyway.

Each two-words-a-row line holds 210 (512 words) or 206 (128 words) register bits, about
13,000 um2 with scan flops. The unit bench compares every line with release 2.0's line of the
same depth and with a queue, every cycle, under random stalls and resets (tests/README.rst).

Area
~~~~

.. list-table:: Expected and trial area per lane
   :header-rows: 1

   * - Change
     - Expected
     - Trial synthesis
   * - 512-word line in one single-port 256x64
     - 99,354 um2 less macro area, 210 register bits for release 2.0's 226
     - macros 571,428 to 478,917 um2 for the three changes together
   * - 128-word line in one single-port 64x64
     - 45,778 um2 less macro area, 206 register bits for 113
     -
   * - 64-word line in one two-port 64x32
     - 52,621 um2 more macro area, 109 register bits for the ring's 2,054 (64 of the 127 flop
       words)
     - logic 746,238 to 651,742 um2 for the three changes together
   * - constant-coefficient products of the last twiddle stage
     - about 20,000 um2
     - not made

At about 49 um2 a flop the registers net to about 95,000 um2 less. A trial synthesis of the 3.0
lane gives 1,130,659 um2 with its macros against release 2.0's 1,317,666 um2, 187,007 um2 (14%)
less, of which 94,496 um2 in logic. The constant-coefficient products are not made, since the
die meets release 3.0's goal without them.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The stack keeps three pairs whose pin edges face across a channel, in data-flow order from the
lane's far end to the spine: the stage-0 lines (the 512-word pair-line macro over the 256-word
macro), the stage-1 lines (the 128-word pair-line macro over the 64-word macro), and the profile
pair. The stage-0 and stage-1 butterflies then sit beside their lines, and the profile and the
readout nearest the lane's pins at the spine edge. A channel's height follows its signals at
about 0.36 um each (release 2.0's profile channel, 280 signals in 100 um): the line pairs have
about 220 signals and 80 um channels, the profile pair 100 um. The stack is 892.5 um high and
784.5 um wide, and the lane 920 um high with two gaps of about 10 um between pairs.

The width follows from the synthesized cells with scan flops at 66% of the rows after the
growth of the tree and the repairs. At release 2.0's growth of 1.05 the first lane was 1,880 um
wide and its routed cells filled 69.3% of its rows, so release 3.0 sizes the lane with 1.085:
1,920 x 920 um (1.77 mm2, against 2.00 mm2). At 1.08 the lane was 1,915 um wide, which put the
top's channel straps 0.5 um from the die's west and east edges, through the spectrum and report
pins (the top's floorplan now stops on a strap closer than 5 um). The die is two lanes and the
25 um channel wide, 3,865 um, and the top floorplan sets the spine's height from the spine's
cells over that width, in 1 um steps with a growth of 1.17: 317 um. In 5 um steps it was 320 um
and left 63.6% of the core less the macros filled, under the 64% that the utilization check
allows. The die is 3,865 x 2,157 um, 8.34 mm2, under release 3.0's goal of 8.5 mm2 and over the
specification's 7 mm2. The lane's stack columns alone take 2.9 mm2 of it, with 1.9 mm2 of SRAMs.

Clock structure
~~~~~~~~~~~~~~~

In release 2.0 the tree builder reached the lane's registers through 23 to 28 levels, the first
dozen a chain of single inverters at the root that balanced the free registers against the 81
clock gates, and its insertion was 2.1 to 2.5 ns. At the top it reached the lane pins at about
1.6 ns and the spine's registers at 3.0 to 4.0 ns in flat timing. Release 3.0 lays the
structure from the placement (``flow/lib/clock_structure.tcl``) and leaves the builder the
leaves, at both levels.

* Each clock gate is moved to the centre of the registers it drives, after global placement.
* The registers on the ungated clock are grouped under ``buf_8`` taps of at most 32 sinks
  within 400 um, and the SRAM clock pins under taps of their own.
* A trunk of ``buf_16`` groups gates and taps, at most eight to a buffer at the middle of its
  loads (the kit's fanout limit), level by level up to a root buffer at the clock pin, so every
  gate and tap lies the same number of trunk buffers from the pin.
* The builder builds only the nets behind gates and taps (``-clk_nets``), with clusters of at
  most eight sinks and a slew of 120 ps at the leaves. The builder's own 84 ps took 880 large
  inverters and filled 68.2% of the rows.
* A balance step puts a ``buf_1`` in front of any leaf that ends more than 0.15 ns before the
  latest, up to eight rounds, since the kit's only clock gate takes 0.36 to 0.47 ns at the slow
  corner against about 0.18 ns for a tap (design review, case MR-5). SRAM taps aim 0.3 ns
  earlier, because the SRAMs' read data binds setup and their inputs need hold.
* At the top the root sits at the spine's north edge below the channel, the lane pins hang on
  a tap of their own at the root, and the rest is balanced so that the spine's registers end
  with the lanes' registers. The lane's insertion comes from its slow timing view at 0.1 ns of
  slew (1.57 ns). ``ring_clk`` keeps a tree of the builder's own.

On release 3.0's layouts (own tree report, slow corner, extracted wires):

.. list-table::
   :header-rows: 1

   * - Tree
     - Release 2.0
     - Release 3.0
   * - lane, registers
     - 2.07 to 2.50 ns, 23 to 28 levels
     - 1.31 to 1.62 ns, 6 to 11 levels
   * - lane, SRAM clock pins
     - 2.14 to 2.21 ns
     - 1.15 to 1.23 ns
   * - lane, tree cells
     - 296 buffers, 2,029 inverters, 81 gates
     - 251 buffers, 1,615 inverters, 74 gates
   * - lane, hold buffers (tree, global route, routed)
     - 488, 84, 328
     - 450, 214, 91

The lane meets release 3.0's goal of 1.9 ns at its latest register. The top's figures and the
block's latest register in flat timing are in the release record (``runs/release_3_0.rst``).

RTL freeze
----------

The RTL is frozen at commit 78f61e5. Both layouts and the sign-off runs that the README
reports come from it. A later change under ``rtl/`` needs a reason from a report, a review case
or a failing test, named in its commit message and in ``doc/design_review.rst``.

One such change followed. Commit 2af58ed adds the start-of-occasion marker ``spec_first`` to the
top's ingress for review case SR-2 (section Ingress and spectrum buffer). The lane's RTL is
unchanged, and its synthesized netlist is the same file as before.

The die-area goal (the specification's 7 mm2) brought a second change. The twiddle multiplier
registers only its exponent step, so that the coefficient table of stages 1 to 3 sees the
constant low bits of the angle, reads a first-octant table (129 entries) that it folds to the
full circle, and registers four whole products instead of eight partial ones. The arithmetic is
unchanged: the generator checks the folded table against the full one at all 1,024 exponents,
and the model and the IFFT's unit test are bit-exact as before. The lane's synthesized area fell
from 880,891 to 769,216 um2 (``runs/area_recovery.rst``).

The RTL is frozen again at commit bcf7ee0, the twiddle change, which is the last change under
``rtl/``. The outlines derived from it at 66% are lanes of 1,960 x 1,030 um, a spine of 320 um
and a die of 3,945 x 2,380 um (9.39 mm2), and the release's layouts and sign-off runs come from
them (section Outline budget).

Release 2.0 changes the lane's RTL again, for the block's power and area, with a reason from
two reports: the power breakdown of release 1.2 (``runs/power_breakdown.rst``), in which the
flop delay lines' registers and clocks take 31 mW of the lane's 102.9 mW, and the area
breakdown, in which the twiddle products take 24% of the lane's cells. Its patch
(``eco/rtl_2_0.patch``) stacks on release 1.2's, and ``rtl/`` keeps release 1.0's RTL. Its RTL
was frozen when the patched RTL passed release 1.2's bench, the unit benches, the comparison
with release 1.2's lane and the mutants, and the outlines above were fixed then. The review of
the change is in ``doc/design_review.rst`` (cases PR-1 to PR-5).

Release 3.0 changes the lane's memory map, with a reason from release 2.0's record
(``runs/release_2_0.rst``, section Area), in which the flop delay lines and the two-port macros
set the die at 9.30 mm2, and the status copy, with a reason from the review of release 2.0 (a
capture near a core reset can mix old and cleared counters). Its patch (``eco/rtl_3_0.patch``)
stacks on release 2.0's. Its RTL was frozen at commit f4c1487, when the patched RTL passed
release 1.2's bench with every log line equal to release 2.0's, the unit benches with lint
warnings fatal, the new delay lines beside release 2.0's, the comparison with release 2.0's lane,
the status checks and the mutants. The outlines were set from the first layouts of the frozen
RTL, in three steps that the section Release 3.0 derivative gives (lane growth 1.05, 1.08 and
1.085, spine steps of 5 um and then 1 um), and have not changed since. The review of the change is in ``doc/design_review.rst`` (cases MR-1 to MR-11).

Departures from the architecture plan
-------------------------------------

The implementation departs from the architecture plan (Shorebird-PRACH architecture, section
Data flow) in five places.

* The widened windows tile instead of overlapping with two trackers per stream. With overlapping
  windows a stronger user in the next window could hide a weaker one above the threshold. The
  core of each window is its cyclic-shift span less 2G, and a configuration with no room for a
  core is rejected (Design review, case SR-1).
* The profile locations alternate between natural and bit-reversed order from one occasion to
  the next instead of holding the pass that starts the next occasion until the readout has
  passed. The hold fell between two passes of an occasion, so the 1,024-cycle pass spacing could
  not be met, and its 450 cycles were too few (Design review, case SR-4).
* The picker takes its parameters from a queue of three occasion records instead of a second
  configuration set, because with one-spectrum occasions three occasions are in flight before
  the oldest one finishes (section Passes and pass tags).
* ``LANES`` = 2 is not built (section Sizing).
* The spectrum stream has a fifth port, ``spec_first``, which marks the start of each occasion.
  Without it a core reset or a lost ``spec_last`` made every later occasion mix spectra of two
  (Design review, case SR-2).
