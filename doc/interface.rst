Shorebird-PRACH interface
=========================

Shorebird-PRACH takes the received PRACH spectra of each random-access occasion on the ``spec_``
stream, correlates them against the configured Zadoff-Chu roots and sends detection reports on
the ``rpt_`` stream. The host configures it and reads its status through an 8-bit register ring on
its own clock. This document gives everything that is seen at these ports, enough to verify the
block from. The structure behind them is in the Shorebird-PRACH block plan.

Both streams use valid and ready. A beat is transferred at a rising ``core_clk`` edge at which
valid and ready are both high, and data is sampled only then. The block's own valid stays high
with its data unchanged until the beat is transferred.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 10 62

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 153.6 MHz (40 ns in ``shift``)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``spec_valid``
     - in
     - 1
     - ``core_clk``
     - spectrum beat present
   * - ``spec_ready``
     - out
     - 1
     - ``core_clk``
     - the block takes the beat (from a flop)
   * - ``spec_data``
     - in
     - 64
     - ``core_clk``
     - two spectrum bins
   * - ``spec_last``
     - in
     - 1
     - ``core_clk``
     - last beat (beat 511) of a spectrum
   * - ``spec_first``
     - in
     - 1
     - ``core_clk``
     - first beat (beat 0) of an occasion's first spectrum
   * - ``rpt_valid``
     - out
     - 1
     - ``core_clk``
     - report present (from a flop)
   * - ``rpt_ready``
     - in
     - 1
     - ``core_clk``
     - the receiver takes the report
   * - ``rpt_data``
     - out
     - 64
     - ``core_clk``
     - report word (from flops)
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - byte shifted into R0
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - shift the chain one byte
   * - ``ring_capture``
     - in
     - 1
     - ``ring_clk``
     - load the status bytes into the chain
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - offer the chain as a new configuration
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - R15 of the chain (from flops)
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - reset synchronizer bypass for scan
   * - ``scan_in``
     - in
     - 8
     - ``core_clk``
     - scan chain inputs (``scan_in[7]`` starts on ``ring_clk`` flops)
   * - ``scan_out``
     - out
     - 8
     - ``core_clk``
     - scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` are low. ``scan_out`` is 0 in the RTL,
and the chains exist only in the netlist after scan insertion.

Spectrum stream
---------------

A spectrum is 1,024 bins sent as 512 beats. Bins are two's complement with I in the low half.

.. list-table:: Spectrum beat i (i = 0 to 511)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - I of bin 2i
   * - 31:16
     - Q of bin 2i
   * - 47:32
     - I of bin 2i + 1
   * - 63:48
     - Q of bin 2i + 1

Bins 0 to 838 carry the 839 preamble subcarriers. Bins 839 to 1023 are multiplied by a zero root,
so their content has no effect.

The block frames spectra by counting accepted beats and groups them into occasions of
``repetitions`` x ``antennas`` spectra. ``spec_first`` is high on beat 0 of the first spectrum of
each occasion and only there, and ``spec_last`` is high on beat 511 of every spectrum and only
there. An occasion is open from its marked first beat until its last spectrum has been written.
Its length is that of its configuration (section When a configuration takes effect). The block
handles a framing error as follows, and the next spectrum is then framed normally. Where a beat has
``spec_first`` high, the rules for the marker apply ahead of those for ``spec_last``.

* ``spec_last`` on beat n < 511 ends the spectrum. Beat n is used, bins 2n + 2 to 1023 are zero,
  and the next accepted beat is beat 0 of the next spectrum.
* ``spec_last`` low on beat 511 ends the spectrum there as well. The block goes on accepting beats
  and discards them up to and including the next beat with ``spec_last`` high, or up to the next
  beat with ``spec_first`` high, which is kept as beat 0 of a spectrum.
* ``spec_first`` on beat n > 0 (beat 511 included) ends the spectrum before that beat, and bins
  2n to 1023 are zero. The marked beat is not yet accepted and becomes beat 0 of the next
  spectrum.
* ``spec_first`` on beat 0 while an occasion is open, so that the occasion lacks spectra, ends
  that occasion with one all-zero spectrum in place of the first missing one. The marked beat is
  accepted once that spectrum is written, as beat 0 of the next occasion's first spectrum.
* A beat 0 without ``spec_first`` while no occasion is open is discarded, and so is every further
  beat until one with ``spec_first`` high. After a core reset no occasion is open, so the block
  discards beats until the next marked beat.

The framing-error count in the status bytes (R7) rises by one for each of the following, and the
first three also set the framing-error flag in the end-of-occasion reports of the spectrum's
occasion.

.. list-table::
   :header-rows: 1

   * - Event
     - R7
     - Flag
   * - a spectrum that ends early (``spec_last`` or a marker before beat 511)
     - +1
     - yes
   * - a spectrum without ``spec_last`` on beat 511 (the beats dropped after it add nothing more)
     - +1
     - yes
   * - the all-zero spectrum that ends an occasion early
     - +1
     - yes
   * - each run of beats discarded because no occasion is open
     - +1
     - no

A zero spectrum adds nothing to the profiles, so an occasion that was ended with a zero spectrum
is reported over the spectra that it received, with the same reports as if every missing
spectrum had been zero. The next marker always starts a correctly framed
occasion. The occasion numbers in the reports count the block's own occasions, so a discarded
occasion leaves no number behind. The host can tell from R7 and from the occasion count (R3, R4)
that spectra were discarded, but not which of its occasions they belonged to.

Ending an occasion early holds the source for a bounded time, whatever the number of missing
spectra: the zero spectrum is written behind the passes over the spectrum before it,
and the marked beat follows it. The hold of ``spec_ready`` is counted from the cycle in which
the marked beat is accepted to the cycle in which the second beat after it is accepted, with
the source offering beats back to back. It is at most 1,040 cycles in 4-root mode and 3,088 in
8-root mode while the broadcast is not held (``st_hold`` low). These are one spectrum's time
(1,024 cycles, or 2,048 in 8-root mode) and 16 cycles of pipeline, and in 8-root mode up to
1,024 cycles more for the second pass over the spectrum before the marker, which any beat 0 can
wait for in an 8-root stream. In 4-root mode the hold can be up to 1,024 cycles longer, 2,064 in
all, when the spectrum before the marker was written while a drain frame owed to an earlier
occasion ran, because its pass and the zero spectrum behind it wait for that frame to end. In
8-root mode the drain frame takes the place of the second pass over an earlier spectrum that
the bound already counts, so 3,088 holds. A marker on a beat
n > 0 first ends its own spectrum with zeros,
which adds two cycles a missing beat (four in 8-root mode). In 4-root mode a pass that was
already queued for the next spectrum when the marker arrived runs as a zero frame of 1,024
cycles, so the next occasion's first pass, and with it its reports, can come up to 1,024 cycles
later than after a complete occasion.

The releases differ in these cases only:

.. list-table::
   :header-rows: 1

   * - Event
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - marker on beat 0 with k spectra missing
     - k all-zero spectra, R7 +k, ``spec_ready`` low for about k spectra's time
     - one all-zero spectrum, R7 +1, ``spec_ready`` low for at most 1,040 cycles in 4-root mode
       and 3,088 in 8-root mode while the broadcast is not held
     - as release 1.1, but up to 2,064 cycles in 4-root mode behind a drain frame (bounds above)
   * - reports of that occasion
     - over the spectra received, framing-error flag set
     - the same
     - the same
   * - the source pauses after an occasion's last beat
     - the occasion's reports can wait for the source
     - the same
     - the reports leave within the bounds of section Report latency

With one spectrum missing releases 1.0 and 1.1 behave alike. Every report and every status count
is the same in the three releases. Release 1.2 changes only which frames follow an occasion's
final pass, and so the cycle in which reports leave.

The host changes the configuration between occasions as follows: it stops the stream after an
occasion's last spectrum, updates the configuration, and resumes once the status byte R2 shows
the new sequence number.

``spec_ready`` is low while the core is in reset and after it, until a configuration has been
transferred from the ring, its roots derived and the configuration made current. After that it
falls only when the skid buffer is full, which happens when the buffer slot is full because the
broadcast is behind or held, while an occasion is ended with a zero spectrum, or while a marked
beat waits for a staged configuration (section When a configuration takes effect). In 4-root mode the block sustains one beat every two cycles and in
8-root mode one every four, and it takes beats at full rate while there is room.

Report stream
-------------

Every report is one 64-bit word. Bits 63:62 give its type (01 detection, 10 end of occasion).
``rpt_ready`` may be held low for any length of time, and no report is dropped. While the core is
in reset ``rpt_valid`` is low, and reports not yet transferred are lost.

.. list-table:: Detection report
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 01
   * - 61:56
     - occasion number
   * - 55
     - root group
   * - 54
     - pair
   * - 53:48
     - window v
   * - 47:37
     - delay2, unsigned
   * - 36:26
     - doppler2, two's complement
   * - 25:0
     - level, min(M_u, M_c) >> 6

.. list-table:: End-of-occasion report
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 10
   * - 61:56
     - occasion number
   * - 55
     - root group
   * - 54
     - 0
   * - 53:46
     - configuration sequence number of the occasion
   * - 45:44
     - 0
   * - 43
     - saturation, an accumulation of this group clipped
   * - 42
     - framing error in a spectrum of this occasion
   * - 41:34
     - detection reports of this group
   * - 33:32
     - 0
   * - 31:0
     - noise floor, (mean_0 + mean_1 + mean_2 + mean_3) >> 2 over the group's four roots

The occasion number is 0 for the first occasion after a core reset and wraps at 64. The root
group is the pass (0 in 4-root mode, 0 or 1 in 8-root mode). The pair is 0 for lanes 0 and 1
and 1 for lanes 2 and 3.

.. list-table:: Roots of each lane
   :header-rows: 1

   * - Group
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - u0
     - 839 - u0
     - u1
     - 839 - u1
   * - 1 (8-root mode only)
     - u2
     - 839 - u2
     - u3
     - 839 - u3

Every occasion gives one end-of-occasion report per group, so one in 4-root mode and two in
8-root mode. The reports leave in this order.

* All reports of an occasion leave before any report of the next occasion.
* Within a group the detection reports may leave in any order.
* A group's end-of-occasion report is the last report of that group.
* Group 0's end-of-occasion report leaves before any report of group 1.

The detection count saturates at 255. A group holds at most 2 x 64 windows, so it is never
reached.

Report latency
~~~~~~~~~~~~~~

A frame's last IFFT outputs are formed during the next frame and the first 32 bins of the one
after it (plan, section Lane timing). The pass controller therefore owes two frames to an
occasion after its final pass (the final spectrum's second pass in 8-root mode). Each owed frame
is decided once the reader is idle, and is either a pass over the next spectrum or a drain frame
of 1,024 zero bins, which is never cut short.

.. list-table::
   :header-rows: 1

   * - Owed frame
     - The next spectrum's pass starts when
     - A drain frame starts when the next spectrum
   * - first
     - 32 of its beats are written; the pass is guarded
     - has not begun, or has fewer than 32 beats 128 cycles after the decision became due
   * - second
     - 32 of its beats are written
     - has fewer than 32 beats 256 cycles after the decision became due, or has not begun
       when the first owed frame was a drain frame

The decision waits while neither holds. In 8-root mode a spectrum's second pass follows its
first at once, so it is the second owed frame when the first was a pass. The rules hold inside
an occasion too, so when the next occasion's first pass was the first owed frame, its second
spectrum is the second. After an early marker in 4-root mode, a pass that was turned into a zero
frame is the first owed frame. Passes that nothing is owed to are queued as before, and their
reads wait for the source.

A guarded pass that has waited 640 cycles in all for bins that the source has not yet sent
(1,024 in 8-root mode, so that a source at one beat every four cycles is never cut) is cut. The rest of its frame is sent as zero bins at once, so the ended occasion's outputs leave,
and the spectrum stays in the buffer. The pass is then repeated from bin 0 with the same tag as
the second owed frame, and in 8-root mode the second pass follows the repeat. The cut pass is
always the first pass of an occasion, whose outputs overwrite the profile, so the repeat
replaces what the cut pass accumulated. Where the cut pass was also the occasion's final pass in
its group, the lanes read out its profile, and the picker drops that readout (plan, section
Peak picker and reports). A cut changes no report. In 8-root mode the repeat's writes wait for
the lanes' readout of the cut pass, which holds the broadcast for up to 512 cycles and shows in
the hold count (R8 to R10). A new configuration does not become current while a guarded pass is
queued or running or its repeat is due.

With ``rpt_ready`` high and the broadcast not held (``st_hold`` low), whatever the source does
after the occasion's last beat, the occasion's last report is accepted at most 2,620 cycles
after the final pass's last read in 4-root mode, and 3,004 in 8-root mode. That is 2 cycles and
a wait of up to 128 for the first decision, 1,024 reads and up to 640 cycles of waits (1,024 in
8-root mode) in the guarded pass, 2 + 256 cycles for the second decision, 32 bins of the second
owed frame, and 536 cycles for the last word's write, the readout of 513 beats, the picker, the
report FIFO, the egress and the spine's registers. The latency from an occasion's last beat adds the reads of its passes that follow
that beat, 1,024 cycles a pass and 34 for a decision before one:

.. list-table::
   :header-rows: 1

   * - Case
     - Bound (cycles)
     - Counted from
   * - 4-root mode, normal end
     - 2,636
     - the final spectrum's last beat accepted, with the spectrum written alongside its pass
   * - 8-root mode, normal end
     - 5,086
     - the final spectrum's last beat accepted
   * - 4-root mode, early marker
     - 4,702
     - the marked beat accepted at the port
   * - 8-root mode, early marker
     - 6,110
     - the marked beat accepted at the port
   * - 4-root mode, normal end after short spectra
     - 5,776
     - the final spectrum's last beat accepted, with marked beats held ahead of the writer
   * - 8-root mode, normal end after short spectra
     - 11,264
     - the final spectrum's last beat accepted, with marked beats held ahead of the writer
   * - 4-root mode, early marker after short spectra
     - 6,800
     - the marked beat accepted at the port, with marked beats held ahead of the writer
   * - 8-root mode, early marker after short spectra
     - 12,288
     - the marked beat accepted at the port, with marked beats held ahead of the writer

A spectrum written alongside its pass has at most 16 reads left after its last beat. In 8-root
mode a spectrum that follows another one at full rate is written during the other's second pass,
so both its passes follow its last beat. After an early marker the occasion's final spectrum is the zero spectrum, which is written behind the
last pass over the spectrum before the marker. When the marked beat is accepted at the port,
those passes and the zero spectrum's own still have to run, at most two passes in 4-root mode
and three in 8-root mode, which add 1,024 cycles a pass and 34 for a decision. A marker on a beat
n > 0 first fills its own spectrum with zeros, which adds two cycles a missing beat (four in
8-root mode).

After short spectra the writer falls behind the port. A spectrum that ends early, with
``spec_last`` or a marker, is completed with zeros that the writer writes behind the passes over
the spectrum before it, while the two-entry skid buffer and the head of the framing logic take
the next beats, which can be marked beats of further occasions. When a beat is accepted, up to
four spectra can then run before the counted occasion's final pass ends: the spectrum that the
writer is completing, the all-zero spectrum that ends its occasion when the marker in the other
skid entry comes at its beat 0, that marker's one-beat occasion, and the all-zero spectrum with
which the accepted marked beat ends it. For a normal end the last is the counted spectrum itself,
so three spectra run. Each occasion adds a decision (34 cycles), and ahead of them the writer
follows the last pass over the spectrum before, which has at most 16 reads left in 4-root mode
when that spectrum was written alongside its pass and up to 1,024 in 8-root mode, where both
passes can still be due (2,048) when the marked beats are taken before its first pass ends. This
gives 2,620 + 16 + 3 x 1,024 + 68 = 5,776 and 2,620 + 16 + 4 x 1,024 + 68 = 6,800 cycles in
4-root mode, and 3,004 + 2,048 + 3 x 2,048 + 68 = 11,264 and 3,004 + 1,024 + 4 x 2,048 + 68 =
12,288 in 8-root mode, where the early marker can only be taken once the writer has left the
spectrum before. The specification's limit is 2,800 cycles for a four-root pass at one lane without
contention.

A final pass can also wait for a frame owed to an earlier occasion: a drain frame, a cut pass
whose source resumed while it ran, or the pass over an earlier spectrum when the source is a
spectrum ahead of the passes, as after a drain frame for as long as it then sends back to back.
The final spectrum is then complete before its pass starts,
so its reads and that frame, up to 1,058 cycles with its decision, follow its last beat, and the
latency is at most 4,702 cycles in 4-root mode and 6,144 in 8-root mode. This is
contention between occasions, as is report back-pressure or a held broadcast, which delay the
reports by the time they last. When the final spectrum is written alongside its own pass, about
15 reads remain after its last beat, and the first owed frame waits about 25 cycles for the next
spectrum's first 32 beats, so the 4-root latency is then about 1,640 cycles. A spectrum that the
source sends while a drain frame runs is written ahead of its pass instead, and so is every later
one while the source then sends back to back.

Arithmetic
----------

The reports are bit-exact functions of the spectra and the configuration, as defined below. The
reference model in ``model/`` implements the same definitions.

Notation
~~~~~~~~

* rnd(x, s) = (x + 2^(s-1)) >> s, with an arithmetic shift (round half up).
* sat16 clamps to [-32768, 32767], sat16u to [0, 65535] and sat32u to [0, 2^32 - 1].
* bitrevN(x) reverses the N low bits of x.

Root
~~~~

Each lane derives q = u^-1 mod 839 for its root u and sets q' = q for odd q and q' = q + 839 for
even q. The phase P is in units of pi/1678, modulo 3,356. With P_0 = 0 and D_0 = 2(q' + 1) mod 3356,
each bin k steps P_(k+1) = (P_k + D_k) mod 3356 and D_(k+1) = (D_k + 4q') mod 3356.

The quarter-wave table is T[i] = floor(16384 cos(pi i / 1678) + 0.5) for i = 0 to 839, so T[0] =
16384 and T[839] = 0. With h = P div 839 and r = P mod 839 the root (c, s) is:

.. list-table::
   :header-rows: 1

   * - h
     - c
     - s
   * - 0
     - T[r]
     - T[839 - r]
   * - 1
     - -T[839 - r]
     - T[r]
   * - 2
     - -T[r]
     - -T[839 - r]
   * - 3
     - T[839 - r]
     - -T[r]

This is exp(+j pi P/1678), which equals X_u[k]/X_u[0] for the DFT X_u of the root
x_u(n) = exp(-j pi u n(n+1)/839) (TS 38.211, section 6.3.3.1). Bins k >= 839 get c = s = 0.

Conjugate multiply
~~~~~~~~~~~~~~~~~~

For bin (I, Q) and root (c, s) the product is re = sat16(rnd(I c + Q s, 14)) and
im = sat16(rnd(Q c - I s, 14)).

IFFT
~~~~

A 1,024-point radix-2^2 decimation-in-frequency IFFT on 16-bit I and Q, in stages s = 0 to 4.
Stage s has a BF-I with D1 = 512 >> 2s, a BF-II with D2 = D1/2 and, for s = 0 to 3, a twiddle
multiplier.

* BF-I works on blocks of 2 D1 samples. With z the sample D1 earlier and x the current one, the
  first D1 outputs of a block are the stored values, and for the second D1 inputs the output is
  sat16(rnd(z + x, 1)) and the value stored is sat16(rnd(z - x, 1)).
* BF-II is the same on blocks of 2 D2, except that in the fourth quarter of every 2 D1 block x is
  first multiplied by +j exactly, (xr, xi) becoming (-xi, xr), before the add.
* The twiddle after stage s uses L = 1024 >> 2s, p = (sample index in the frame) mod L,
  b = p div (L/4), n3 = p mod (L/4), e = n3 bitrev2(b) and m = (e << 2s) mod 1024. With
  wr = floor(16384 cos(2 pi m/1024) + 0.5) and wi = floor(16384 sin(2 pi m/1024) + 0.5) the output
  is sat16(rnd(xr wr - xi wi, 14)) and sat16(rnd(xr wi + xi wr, 14)).

Output index t of a frame is time sample n = bitrev10(t).

Profile
~~~~~~~

Each lane accumulates m = I^2 + Q^2 (32 bits) of its IFFT outputs over the spectra of an
occasion. In 4-root mode every entry is 32 bits, v = m >> shift4 and the entry is v for the
occasion's first spectrum and sat32u(entry + v) after it. In 8-root mode every entry is 16 bits,
v = sat16u(m >> shift8) and the entry is v for the first spectrum and sat16u(entry + v) after it.

A root's mean is the sum of its 1,024 final entries shifted right by 10 (32 bits). The saturation
flag of a root is set when any accumulation of the occasion's group clipped, including the
clamp of v in 8-root mode.

Threshold and windows
~~~~~~~~~~~~~~~~~~~~~

A root's threshold is thr = sat32u((mean x factor) >> 3), with the factor an unsigned number with
three fraction bits.

Windows are placed from N_CS (ncs, in samples) and the Doppler guard G (in profile bins).

* Q = floor(ncs x 1024/839), c(v) = ceil(v x ncs x 1024/839) and nwin = floor(839/ncs).
* Raw window 0 is [0, Q). Raw window v = 1 to nwin - 1 is [1024 - c(v), 1024 - c(v - 1)),
  because the cyclic shift is an advance. The edges are rounded up so that a user at zero delay,
  whose peak lies up to one bin below 1024 - v x ncs x 1024/839, stays in window v.
* For a raw window [lo, hi) the widened window is [lo - G, hi - G) and the core is [lo, hi - 2G).
  The widened windows tile. Window 0's widened window wraps, and its part [1024 - G, 1024)
  counts as positions -G to -1.
* Delays in no widened window are ignored.

In each widened window and for each root of a pair the picker finds the largest entry M and its
position p. A later entry replaces the maximum only if it is strictly greater, so the lowest
position wins a tie, with positions compared unwrapped. With x = p - lo, a user is reported when
M_u > thr_u, M_c > thr_c and 0 <= x_u + x_c < 2(hi - lo - 2G). The report carries
delay2 = x_u + x_c and doppler2 = x_u - x_c, both in half profile bins from the core's start.
A profile bin is 839/1024 samples.

Configuration ring
------------------

The ring is a chain of sixteen bytes, R0 to R15, on ``ring_clk``. The host carries out at most
one operation per ``ring_clk`` cycle, sampled at the rising edge.

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
   * - ``ring_shift``
     - R0 takes ``ring_in`` and R(i) takes R(i - 1)
   * - ``ring_capture``
     - R0 to R15 take the status bytes
   * - ``ring_update``
     - the chain is offered as a configuration and validated

When more than one is high in a cycle, only the first of capture, update and shift is carried
out, and the others are dropped. A dropped update sets no flag. ``ring_out`` shows R15 from the
chain's flops, so the host writes a configuration by shifting R15 first and R0 last (16 shifts)
and reads status by capturing and then reading R15, R14 and so on after each shift. One capture
followed by 16 shifts reads every status byte while shifting in the next configuration.

Configuration bytes
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - R0
     - sequence number [7:0], chosen by the host
   * - R1
     - bit 0 mode8 (1 = 8-root mode)
   * - R2, R3
     - u0 [7:0] in R2, u0 [9:8] in R3[1:0]
   * - R4, R5
     - u1, the same way
   * - R6, R7
     - u2, the same way
   * - R8, R9
     - u3, the same way
   * - R10, R11
     - ncs [7:0] in R10, ncs [9:8] in R11[1:0]
   * - R12
     - guard G in [5:0]
   * - R13
     - threshold factor, unsigned with three fraction bits
   * - R14
     - repetitions in [3:0], antennas in [7:4]
   * - R15
     - shift4 in [3:0] (4-root mode), shift8 in [7:4] (8-root mode)

Bits not listed have no effect and should be written as 0. In 4-root mode u2 and u3 are not used,
but their inverses are still derived, so writing 0 there shortens the derivation.

An update is rejected when any of the following holds.

* u0 or u1 is 0 or 839 and up.
* In 8-root mode, u2 or u3 is 0 or 839 and up.
* repetitions or antennas is 0, or repetitions x antennas is over 32.
* ncs is below 13 or over 419.
* floor(ncs x 1024/839) <= 2G, which leaves a window no core.

Flags
~~~~~

.. list-table:: Outcome of a ``ring_update`` that is carried out
   :header-rows: 1

   * - Condition
     - Outcome
     - rejected
     - ignored
     - valid
     - Held word
   * - busy
     - ignored, not checked
     - 0
     - 1
     - unchanged
     - unchanged
   * - not busy, a rule fails
     - rejected
     - 1
     - 0
     - unchanged
     - unchanged
   * - not busy, every rule holds
     - accepted, starts a transfer
     - 0
     - 0
     - 1
     - the chain

``rejected`` and ``ignored`` show the most recent update that was carried out. ``valid`` is set by
an accepted update and cleared only by a ring reset. The ring transfers its held word to the
core only while ``valid`` is set.

``busy`` is set while an accepted update has not yet been requested from the core, while the
handshake runs, and while the core asks for the word again (after a core reset) and ``valid`` is
set. The core takes a word only when no earlier configuration waits for its occasion boundary,
so ``busy`` can last until that boundary.

Status bytes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - R0
     - bit 0 valid, bit 1 busy, bit 2 rejected, bit 3 ignored, bits 7:4 zero
   * - R1
     - sequence number of the held word while valid, 0 while not valid
   * - R2
     - sequence number of the configuration current in the core
   * - R3, R4
     - occasions completed [15:0], R3 low
   * - R5, R6
     - detection reports [15:0], R5 low
   * - R7
     - framing errors [7:0]: spectra with one, and runs of discarded beats
   * - R8 to R10
     - cycles with the broadcast held [23:0], R8 low
   * - R11 to R15
     - 0

R0 and R1 are ring-domain values at the capture. R2 to R10 come from a copy of the core's
counters that crosses continuously, and all of them in one capture come from the same core
cycle. The ring takes a new copy every six ``ring_clk`` cycles (240 ns). At a capture the copy
holds the counters of a core cycle that ended 134 to 347 ns before it, at most nine ``ring_clk``
cycles less two ``core_clk`` cycles. Only the first copy after a ring reset is older (section
Resets). The occasion count rises when an occasion's last
end-of-occasion report enters the report FIFO, and the detection count when a detection report
does. The three counts wrap. The hold count saturates at 2^24 - 1. The counters are cleared by a
core reset. R2 reads 0 until the first configuration is current. A core reset clears it with the
counters, so from the first copy after the release it reads 0 until the re-sent configuration is
current.

When a configuration takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted update is committed in the core (``cfg_new``) at the 9th or 10th rising ``core_clk``
edge after the ``ring_clk`` edge that sampled ``ring_update``, when the core has no configuration
waiting, and is then the staged configuration. The core derives q for each of u0 to u3 serially,
in q + 1 cycles a root (2 cycles for a value of 0 or 839 and up), so the derivation ends 2 + the
sum of those cycles after ``cfg_new``, by the 3,368th ``core_clk`` edge after the ``ring_clk``
edge.

Every occasion is processed whole with one configuration: that of the last update whose
``cfg_new`` came at least two ``core_clk`` edges before the edge that accepted the occasion's
marked first beat at the port, so a marked beat accepted at the 11th or 12th ``core_clk`` edge
after the ``ring_clk`` edge that sampled ``ring_update``, or later, takes that update's
configuration. It gives the occasion's length, roots, windows, threshold factor and shift,
and the sequence number in its reports. An occasion whose beats were all accepted before the
``ring_clk`` edge that sampled ``ring_update`` therefore keeps the configuration current then,
and so does an occasion whose marked beat came before the update while the rest of it comes
after.

The staged configuration becomes current at the first occasion boundary after its derivation at
which every occasion that keeps the current configuration has queued the last pass of its final
spectrum and no guarded pass is queued, running or due for a repeat (section Report latency).
An occasion boundary begins when the last pass of an occasion's final spectrum is queued, which
can be up to one pass (1,024 cycles) before that pass starts, and ends when the next occasion's
first pass starts. When no occasion is running or waiting, the configuration becomes current as
soon as it is derived. Until it is current, a marked beat that begins an occasion for it waits at
the head of the skid buffer, and ``spec_ready`` falls once the buffer is full. A host that
follows the rule of section Spectrum stream sends no such beat, and a host that streams on
through a change sees the hold for at most the derivation and the passes of the occasions
accepted before the marked beat.

The next update can be committed once the staged configuration is current. Where it comes
before a marked beat has been accepted for the configuration just made current, it is made
current in turn as soon as it is derived, and no occasion uses the earlier one. Every
end-of-occasion report carries the sequence number of its occasion's configuration, so the host
can see which occasion a change reached.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain. ``core_rst_n`` must be low for at least 160 ns and ``ring_rst_n`` for at least 80 ns. When
both are low together each must meet its own minimum, and they may be released in either order.
The derivation of the lengths is in the block plan, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Reset
     - Clears
     - Keeps
     - Seen by the host
   * - core alone
     - beat framing (the next accepted beat is beat 0), the buffer, every pass and occasion in
       progress, the lanes, the picker, the report FIFO, the status counters, the occasion
       number (it starts at 0 again), the current and staged configurations
     - the ring chain, its flags and the held word
     - ``spec_ready`` and ``rpt_valid`` low from the assertion. While ``valid`` is set the ring
       shows ``busy`` until the core has the word again. The status bytes show the values from
       before the reset until the first copy after release, and then the cleared counters.
       In release 2.0 and earlier a copy taken during the reset can show the cleared counters
       instead, or a mix of both, and in release 3.0 a mix where the reset reaches the copy's
       load gate after it has cleared the copy's request.
   * - ring alone
     - the chain (``ring_out`` = 0), ``valid``, ``rejected``, ``ignored``, the ring side of both
       handshakes and the status copy
     - the held word (no longer valid, not cleared), the core with its configuration, and all
       spectrum and report traffic
     - every status byte but R0 reads 0 in a capture at the first to fifth ``ring_clk`` edges
       after ``ring_rst_n`` rises, and R0 shows the flags of an update carried out since the
       release. Captures at the sixth to eleventh edges show the counters from
       when ``ring_rst_n`` fell, however long the reset was, and later captures a current copy
   * - both
     - everything listed in both rows
     - the held word, not valid
     - ``spec_ready`` and ``rpt_valid`` low, every status byte 0 until the first copy after
       release, and ``busy`` low because ``valid`` is clear

After a core reset alone the core asks the ring for the held word by itself. If ``valid`` is set
the ring re-sends it, ``cfg_new`` is set at the 5th or 6th rising ``core_clk`` edge after
``core_rst_n`` rises, and the word
becomes current as soon as it is derived, since no occasion is running. ``spec_ready`` rises one cycle
after that. A transfer that the core reset cut is repeated in this way. If ``valid`` is not set
the core stays without a configuration, with ``spec_ready`` low, until the next accepted update.

A ring reset alone invalidates the held word without changing it, so the core never sees a part of
a word. A transfer in progress either completes with the whole word, within the two core cycles
the core's synchronizer needs to see the request fall, or is not committed. The core goes on with
the configuration it has.

After both resets nothing is transferred until the next accepted update, and ``spec_ready`` stays
low until that configuration is current.

First access after release
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The core's synchronizer releases at the second rising ``core_clk`` edge after ``core_rst_n``
  rises. A beat offered in the first cycle after the release waits with ``spec_valid`` high and
  is accepted once ``spec_ready`` rises. ``rpt_valid`` stays low until the first new report.
* The ring's synchronizer releases at the second rising ``ring_clk`` edge after ``ring_rst_n``
  rises. Operations sampled at those two edges are dropped, and the first operation can be carried
  out at the third.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - buffer reader and writer on one bank pair
     - The reader wins and the writer writes the beat in the next cycle in which the reader is on
       the other pair. The writer never overwrites a bin that the last pass of the held spectrum
       has not read, and the reader never overtakes the writer.
   * - accumulation read, readout read and write on one profile bank in one cycle
     - The accumulation read wins, the readout read is next, and the write takes a cycle left
       free. Writes wait in the lane's eight-entry write FIFO.
   * - next occasion's writes against the readout (4-root mode)
     - A write of visit i waits until the readout is past visit i, and every write waits while
       a readout is queued. Because locations alternate between occasions, the readout visits
       them in the order the writes come, so without report back-pressure the writes do not
       wait long enough to hold the broadcast.
   * - next occasion's writes against the readout (8-root mode)
     - A write to a bank waits while a readout of that bank is running or queued. Each bank has a
       whole pass of slack, so this holds the broadcast only under report back-pressure.
   * - next occasion's writes against a readout in the other mode
     - A 4-root readout, running or queued, holds back every 8-root write, and an 8-root readout
       holds back the 4-root writes to its bank. The broadcast is held for about 512 cycles once
       per change of mode.
   * - lane write FIFO at three entries or more, or an 8-root write at its head whose bank has a
       readout running or queued
     - ``st_hold`` rises, and the top holds the broadcast for all four lanes until every lane's
       ``st_hold`` is low. The spectrum buffer then fills and ``spec_ready`` falls.
   * - report FIFO full
     - The picker stops taking profile beats. The profile queues fill, ``pdp_ready`` falls, the
       readouts stop, the write FIFOs fill and ``st_hold`` rises, so the chain above reaches
       ``spec_ready``. Nothing is dropped.
   * - occasion record queue full (three occasions not yet finished by the picker)
     - The next occasion's first pass waits, and the buffer and then ``spec_ready`` hold the
       spectrum.
   * - a drain frame and the next spectrum
     - Up to two drain frames follow an occasion's final spectrum, by the rules of section
       Report latency. A drain frame is never cut short, so the next spectrum may wait up to
       1,024 cycles for it.
   * - a guarded pass and a source pause
     - After 640 cycles of waiting for bins the pass is cut and later repeated (section Report
       latency). The occasion's reports are the same as without the pause.
   * - a guarded pass or its repeat and a configuration update
     - The new configuration becomes current only after the guarded pass has run or its repeat
       has started.
   * - two windows closing in one cycle (lower and upper stream)
     - The lower one is tested first and the upper one in the next cycle, and the picker takes
       no beat meanwhile. The report order within a group is free.
   * - configuration update during an occasion
     - The occasion finishes with its own configuration, and the new one becomes current as
       section When a configuration takes effect gives.
   * - configuration update during the root-inverse derivation
     - The ring accepts it if it is not busy, but the core takes it only after the configuration
       being derived has become current. The ring shows ``busy`` meanwhile and ignores further
       updates. Two configurations are never mixed.
   * - ``ring_update`` while busy
     - Ignored without checks, ``ignored`` is set.
   * - ``ring_shift``, ``ring_capture`` and ``ring_update`` in one cycle
     - Capture, then update, then shift. Only the first one that is high is carried out.
   * - ``ring_capture`` and a status change in the core
     - The capture takes the latest complete copy. Section Status bytes gives its age.
   * - ``spec_last`` early, late or missing
     - See section Spectrum stream. The next spectrum is framed normally, and the error is
       reported with the occasion of the faulty spectrum.
   * - core reset or ring reset during a transfer
     - See section Resets.

Lane ports and pass tag
-----------------------

The four lanes are instances of ``prach_lane``. Every lane input and output is registered inside
the lane next to its pin, and the top registers its side next to the lane. The lane has its own
core reset synchronizer on the raw ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 72

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - raw core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - lane scan chains 0 to 7
   * - ``bc_valid``
     - in
     - 1
     - one broadcast bin, which the lane always takes
   * - ``bc_sop``
     - in
     - 1
     - bin 0 of a frame
   * - ``bc_data``
     - in
     - 32
     - the bin, I in [15:0], Q in [31:16]
   * - ``bc_tag``
     - in
     - 16
     - pass tag of the frame, read on the ``bc_sop`` beat
   * - ``cfg_q``
     - in
     - 10
     - q of this lane's root for the frame, read on the ``bc_sop`` beat
   * - ``pdp_valid``
     - out
     - 1
     - a profile beat, which the top always takes
   * - ``pdp_head``
     - out
     - 1
     - the beat is a header
   * - ``pdp_data``
     - out
     - 64
     - header or profile beat
   * - ``pdp_ready``
     - in
     - 1
     - the top has room for profile beats
   * - ``st_hold``
     - out
     - 1
     - the lane asks the top to hold the broadcast (from a flop)

A frame is exactly 1,024 beats with ``bc_sop`` on the first, and ``bc_tag`` and ``cfg_q`` keep
their values for the whole frame. ``bc_valid`` may be low in any cycle. The top stops
``bc_valid`` at the lane's pin two cycles after ``st_hold`` is high there.

Every cycle with ``pdp_valid`` high transfers a beat. The lane raises ``pdp_valid`` in a cycle
only if ``pdp_ready`` was high at its pin two cycles before, so up to two beats follow a falling
``pdp_ready``. The top's profile queue has six entries and lowers ``pdp_ready`` at two, which
covers the beats still on their way.

.. list-table:: Pass tag
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - occasion number
   * - 6
     - pass (8-root mode 0 for group 0, 1 for group 1, 4-root mode 0)
   * - 7
     - first spectrum of the occasion
   * - 8
     - final spectrum of the occasion
   * - 9
     - mode8
   * - 10
     - location parity (occasion number bit 0)
   * - 14:11
     - profile shift of the pass
   * - 15
     - drain frame (zero data, its own output never accumulated)

A drain frame carries the tag of the occasion's final spectrum, with drain set to 1 and pass,
first and final set to 0.

In 4-root mode profile word w (0 to 511) holds outputs t = 2w (bits 31:0, delay bitrev9(w)) and
t = 2w + 1 (bits 63:32, the delay 512 above it). Visit i = w is at row L(i)[8:1] of bank
i[0] XOR i[8], with L(i) = i for parity 0 and bitrev9(i) for parity 1. In 8-root mode word w
(0 to 255) of bank ``pass`` holds outputs t = 4w to 4w + 3 in bits 16j + 15 to 16j, which are
delays bitrev8(w) + 0, 512, 256 and 768 for j = 0 to 3.

After the last write of a group's final spectrum the lane sends a header beat and then 512 data
beats for delays d = 0 to 511, each {entry(d + 512), entry(d)} with 32 bits per entry (8-root
entries zero-extended). In 8-root mode group 0 is sent before group 1.

.. list-table:: Profile header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:58
     - occasion number
   * - 57
     - group
   * - 56
     - mode8
   * - 55
     - saturated
   * - 54:32
     - 0
   * - 31:0
     - mean
