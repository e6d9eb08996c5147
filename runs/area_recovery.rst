Area recovery against the 7 mm2 outline
=======================================

The die was 4,465 x 2,410 um (10.76 mm2) against the specification's 7 mm2, with lanes of
2,220 x 1,030 um sized for 1.099 mm2 of routed cells at 66% and a spine of 350 um at 50.5%.
We broke the cell area down by unit, made three attempts at the causes that the breakdown
showed, and judged each at placement or routing.

Breakdown
---------

``make area-breakdown`` (``flow/lib/area_breakdown.py``) reads each level's synthesized
netlist and the slow-corner Liberty. Registers, clock gates and SRAMs keep their RTL names and
go to their unit by name. The synthesized logic has flat names, so each logic cell goes to the
unit of most of its loads, from the outputs back to the inputs. The full tables of the final
netlists are in ``runs/area_breakdown.rst``. The lane before the attempts (netlist of commit
df7178e), with the stages summed:

===========================================  ======  ========  =====  =====
unit                                         cells   area um2  share  flops
===========================================  ======  ========  =====  =====
flop delay lines (64 to 1 words)             5,587   213,504   24.2%  4,064
SRAM delay lines' control                    1,300   30,849    3.5%   452
butterflies (10)                             3,421   44,070    5.0%   320
twiddle coefficient tables (4)               11,158  102,969   11.7%  168
twiddle partial products (4)                 17,576  198,622   22.5%  784
twiddle sums and rounding (4)                3,254   43,162    4.9%   280
IFFT sequencing                              614     11,278    1.3%   143
root generator and quarter-wave table        2,621   28,704    3.3%   134
conjugate multiply                           4,849   53,854    6.1%   198
magnitude squared and accumulation           4,007   70,888    8.0%   817
profile write FIFO                           844     35,491    4.0%   690
profile readout                              1,197   28,021    3.2%   426
tag FIFO, reset, port registers and control  914     19,479    2.2%   266
total                                        57,342  880,891   100%   8,742
===========================================  ======  ========  =====  =====

Scan adds 14.5 um2 to each flop (``sg13g2_dfrbpq_1`` 48.99 um2, ``sg13g2_sdfrbpq_1``
63.50 um2), so after the swap flops are more than half of the lane's cells. Read as a designer
would, three things stand out:

- The four coefficient tables are each about 26,000 um2, although stages 1 to 3 need 256, 64
  and 16 of the 1,024 angles. The twiddle multiplier registered the shifted angle, whose low
  bits are constant, but a register hides that from the table's logic, so every stage got the
  full table. Nor does any table use the octant symmetry of sine and cosine.
- Each twiddle multiplier splits its four 16x16 products into eight 16x8 partial products with
  196 flops, where the conjugate multiply forms whole products in one stage with 128.
- 4,064 flops are delay lines, each bit of which is already a shift register, and each pays a
  scan multiplexer.

The top (netlist of commit df7178e, 19,881 cells, 442,067 um2, 6,502 flops) has its area in
the hop registers (1,536 flops of queue entries, 17%), the pair trackers (18%) and the
16-entry report FIFO (12%). The hop queue's six entries cover the round trip of the lane's
``pdp_ready``, and the report FIFO's depth sets how often reports hold back the profile
readout, so neither was cut. The spine was set by routing, not by its cells (below).

Attempt 1: twiddle tables and products
--------------------------------------

The twiddle multiplier now registers the exponent step, and the angle is the step shifted by
2 x STAGE bits after the register, so the constant bits reach the table. The table holds the
first octant (129 entries): an angle beyond 128 in its quarter reads the mirror entry with
cosine and sine swapped, and the quarter rotates the pair by j. The generator
(``model/gen_tables.py``) compares the folded table with the full one at all 1,024 exponents
and stops on any difference. The four whole products are registered at 31 bits, since the
coefficients lie within +-16384. The arithmetic is bit-exact with the earlier RTL and the
model: the IFFT and lane unit tests and the full bench pass unchanged.

=================================  ====================  ==================
lane                               before                attempt 1
=================================  ====================  ==================
synthesized cells                  57,342                46,025
synthesized area                   880,891 um2           769,216 um2
flops                              8,742                 8,442
coefficient tables (4)             102,969 um2           21,676 um2
products, sums and rounding (4)    241,784 um2           211,132 um2
outline width at 66%               2,220 um              2,040 um
placement: setup WNS, utilization  +0.343 ns, 64.5%      +0.323 ns, 64.5%
routed cell area, utilization      1,099,218 um2, 66.8%  983,980 um2, 67.3%
=================================  ====================  ==================

The "before" column is the working build of commit df7178e; the attempt-1 column is
``make final-lane`` on commit bcf7ee0 (8 threads). The routed lane of attempt 1 ended at
-0.063 ns in the flow's own final timing, on the stage-0 butterfly's read of its SRAM delay
line, whose last gate (``sg13g2_a221oi_1``) drove 71 fF at 1.44 ns of slew. That layout was
not kept; the lane was laid out again with attempt 2.

Attempt 2: delay lines as scan segments
---------------------------------------

Each bit of a flop delay line already shifts from tap to tap in shift, because the line's clock
gate takes ``scan_en`` as its test enable. The scan swap now leaves the taps after the first
plain (3,840 flops), and the stitch takes each bit of a line as one chain segment, from tap 0's
scan input to the last tap's output (``runs/scan_segments.rst``). The own scan shift check
traces the segments and flushes all eight chains.

A first routed trial kept the 0.1 ns hold margin on the taps and took 4,306 hold buffers, 3,789
of them between taps behind one clock gate whose tree leaves them 0.04 to 0.1 ns apart, which
gave back about 40% of the saving. The taps' D nets are now repaired to 0.03 ns after the
repair of everything else to 0.1 ns. Measured alone on the earlier RTL (``runs/scan_segments.rst``,
commit 44b7936 against the same tree with the change):

=========================  ==============  ==============
lane, earlier RTL          all scan        segments
=========================  ==============  ==============
scan flops / plain flops   8,742 / 0       4,902 / 3,840
outline width at 66%       2,220 um        2,130 um
cell area after placement  1,048,183 um2   986,790 um2
cell area at final         1,099,218 um2   1,036,964 um2
utilization at final       66.8%           66.7%
hold at final (fast)       +0.108 ns       +0.052 ns
chain lengths              1,092 to 1,093  1,092 to 1,093
=========================  ==============  ==============

Attempt 3: the spine's height
-----------------------------

The spine was 350 um because a strip of 220 um below the buffer SRAMs had been needed for the
wires along the spine (at 260 um global routing overflowed 1,062 gcells below banks 0 and 1).
With attempt 1's narrower lanes the top was routed again in two trials, both with the spine
set by the cell area (270 um) and a strip of 100 um:

==========================  ===============  =============  =============
top                         before (350 um)  banks at span  banks at ends
==========================  ===============  =============  =============
die                         4,465 x 2,410    4,105 x 2,330  4,105 x 2,330
placement setup WNS         +0.429 ns        +0.344 ns      +0.438 ns
global-route setup WNS      +0.301 ns        +0.174 ns      +0.371 ns
congested gcells            0                0              0
detailed-route violations   0                0              0
spine utilization (routed)  50.5%            74.0%          74.0%
==========================  ===============  =============  =============

Routing no longer sets the spine's height. With the banks at the die's ends only the stream
ports pass below them, and setup at global route is 0.2 ns better than with the banks beside
the lanes' pin span, so the banks now stand at the ends. The trials also show that the clock
tree, hold repair (936 hold buffers) and the routed repair add 22% to the spine's cells after
the scan swap (536,569 to 653,153 um2), which the floorplan had not counted: 270 um came out
at 74%. The floorplan now sizes the spine's rows for the final cells (``block_area_growth``
1.22), which gives about 66%.

Result
------

With both lane attempts the lane's outline at 66% is 1,960 um wide. The first layouts of it
showed two problems, both fixed in the flow:

- One gcell at the profile pair's east corner stayed one track over in global routing with 10%
  of the capacity held back, so the lane now holds back 5%.
- The final stage ended 0.1 to 0.2 ns short on single gates driving about 70 fF into the stage-0
  butterfly and the profile SRAMs' data, where the repair on extracted wires found no step
  worth its area. Buffering every wire over 250 um made it worse (-1.32 ns on chains of length
  buffers; the router warns that a limit under 1,472 um adds delay). Repairing setup with
  0.15 ns in hand after the tree and on global routes closed it (+0.052 ns at the final stage);
  0.25 ns ended at -0.283 ns in the same trial, so the flow's figure swings by about 0.3 ns
  between such runs.

=========================  ================  ================
                           before (df7178e)  after (9b46655)
=========================  ================  ================
lane synthesized cells     57,342            46,025
lane synthesized area      880,891 um2       769,216 um2
lane flops (scan / plain)  8,742 / 0         4,602 / 3,840
lane routed cell area      1,099,218 um2     924,332 um2
lane utilization           66.8%             66.9%
lane outline               2,220 x 1,030 um  1,960 x 1,030 um
spine routed cell area     672,320 um2       670,121 um2
spine utilization          50.5%             64.5%
spine height               350 um            320 um
die                        4,465 x 2,410 um  3,945 x 2,380 um
die area                   10.76 mm2         9.39 mm2
=========================  ================  ================

The "after" column is ``make layout`` on commit 9b46655 (12 threads) with ``make utilization``.
A clean checkout of the earlier commit da681bd had rebuilt the same DEFs, and its whole lane
run failed drc on one M1.e marker: a read-data jog 0.18 um above an SRAM's Metal1 edge. The
lane's final stage now routes such nets again (commit 9b46655), which changed one net and the
lane's Liberty in the fifth decimal, and the top was laid out again on it. The die is 1.37 mm2 (12.7%)
smaller and still 2.39 mm2 over the specification's 7 mm2, which stays listed in
``signoff/pending``. At today's cell areas both levels are at the 66% target, so the outline
can only shrink further with less cell area (doc/plan.rst, section Outline budget): about 41%
less in the lanes and 37% less in the spine.

Not tried: a fourth twiddle multiplier form with three real products (its pre-adder on the
data side lengthens the product stage, whose slack was not measured), the 64-word delay line
in a 64 x 32 two-port SRAM (about 0.07 mm2 a lane, but a seventh macro in each lane, 32 in
all, beside a stack that already sets the lane's height), and report FIFO or hop queue depths, which set how often
back-pressure reaches the lanes.
