Shorebird-PRACH integration notes
=================================

Shorebird-PRACH is delivered as one hard macro, ``shorebird_prach``, for IHP SG13G2. It contains
four instances of the hardened partition ``prach_lane`` and 28 SRAM macros, four in the top's
spine and six in each lane. The ports and their behaviour are specified in the Shorebird-PRACH
interface document, and the floorplan, the clocking and the derivation of the budgets in the
Shorebird-PRACH block plan.

Outline
-------

The lanes sit in two rows, lanes 0 and 1 in the north and lanes 2 and 3 in the south, with a
25 um channel between the columns. The spine runs between the rows from the west edge to the
east edge. A lane is 920 um high, which its SRAM stack sets, and its width follows from its
cell area at the specification's 66% utilization. The spine's height follows from the top's
cell area at 66% beside the four spectrum buffer SRAMs, which stand at the die's west and east
ends. Releases 3.0 and 3.1 have lanes of 1,920 x 920 um and a 317 um spine, and a die of
3,865 x 2,157 um (8.34 mm2), which meets release 3.0's goal of 8.5 mm2 and is over the
specification's 7 mm2.
That miss is open (section Open items). Release 2.0 had lanes of 1,945 x 1,030 um, a 315 um
spine and a die of 3,915 x 2,375 um (9.30 mm2).

Coordinates below are in um from the die's lower-left corner.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 44 16 30

   * - Edge
     - Ports
     - Layers
     - Position
   * - west
     - ``spec_valid``, ``spec_ready``, ``spec_data[63:0]``, ``spec_last``, ``spec_first``
     - Metal3, Metal5
     - on the spine, 10 um inside its north and south edges (release 3.1: y = 1,018.1 to
       1,084.0 on the west edge; release 3.0: 1,021.9 to 1,099.6)
   * - east
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - Metal3, Metal5
     - as on the west edge
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in[7:0]``, ``ring_shift``, ``ring_capture``,
       ``ring_update``, ``ring_out[7:0]``, ``core_clk``, ``core_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2, Metal4
     - over the channel between lanes 0 and 1 (releases 3.0 and 3.1: x = 1,921.4 to 1,944.0)
   * - south
     - none
     -
     -

The exact pin shapes are in the LEF.

``VDD`` and ``VSS`` are the block's TopMetal2 straps. They are 4 um wide and run east to west
across the whole die, lanes included. One VDD and one VSS strap repeat every 40 um with 10 um
between them, and each strap is a pin to which the chip grid connects. Below them the top's
TopMetal1 straps and the lanes' TopMetal1 pins carry the supply into the lanes, so no lane has a
supply connection of its own at the chip level.

Keep-outs and routing over the block
------------------------------------

The block routes its signals on Metal1 to TopMetal1 and uses TopMetal2 for its supply straps. Its
abstract blocks every layer that it uses over the whole outline, pins aside, so the outline is a
keep-out for chip signals on all layers. Over the block TopMetal2 carries power only, and that
power is the block's straps.

The kit's TM2.bR rule asks for 5 um between TopMetal2 lines where one is wider than 5 um and they
run side by side for over 50 um. Our straps are 4 um wide, so the rule does not apply among
them, and our TM2.bR check found no TopMetal2 shape on the top's GDS wider than 4.00 um. A chip
strap wider than 5 um that runs beside one of the block's straps, at the block's edge or across
it, must still keep 5 um from it.

Power
-----

The specification allows a static IR drop of 3% per rail. Since the drops of the levels add, we
share it out as 1.0% in the top, from its TopMetal2 pins to the lanes' pins and its own cells,
and 2.0% in each lane, from its TopMetal1 pins to its cells. Sign-off measures each level with
ideal supplies at its pins and holds it to its share, and both levels passed. Any drop in the
chip grid up to the TopMetal2 pins comes on top of the 3% and is the chip's to budget.

Sign-off estimates 312.9 mW for the whole block of release 3.1, lanes included (72.1 mW in each
lane), from the testbench's workload activity at the typical corner and without glitch power
(release 3.0: 312.2 mW, release 2.0: 332.2 mW, runs/power_breakdown_3_0.rst). The rows are filled with plain filler cells. Decap cells are
left out because they break the kit's rule M1.b, so the block contains none.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Relation
   * - ``core_clk``
     - 153.6 MHz (6.51 ns), five times the 30.72 MHz sample rate
     - the chip clock that also times the uplink FFT block and the MAC scheduler
     - synchronous to both neighbours, whose interfaces are timed against it
   * - ``ring_clk``
     - 25 MHz (40 ns)
     - the host's ring controller
     - asynchronous to ``core_clk``, crossed inside the block

The port budgets count from the mean arrival of each clock at the block's registers, not from
its pin. In release 3.1 ``core_clk`` reaches the registers of the top and the lanes 1.968 to
2.518 ns after the pin at the slow corner (flat timing, ``make layout-checks-v31``), and the
top's Liberty gives a clock tree path of 1.462 to 1.983 ns at the slow corner and 0.679 to
0.912 ns at the fast corner (release 2.0: 3.031 to 4.002 ns slow in flat timing). Release 3.0
lays its trees from the clock gates' positions (doc/plan.rst, section Release 3.0 derivative). The chip's tree must deliver ``core_clk`` to this block's pin early
by the block's mean insertion delay, so that the mean arrival at the block's registers lines up
with the clock of the FFT block and the MAC scheduler. Sign-off holds the registers on port
paths close to that mean at each corner, and its clock check passed at both levels.
``ring_clk`` drives a small separate tree, whose delays are in the Liberty views.

In ``shift`` mode the tester drives both clocks at 40 ns (25 MHz), as section Scan describes.

Port budgets
------------

Each budget is the time that the chip takes outside the block, counted from the mean arrival of
the port's clock at the block's registers. An input must be stable at its pin no later than the
budget after that arrival, and an output is stable at its pin by the period less the budget.
The minimum delay is 0 on every port, so an input must not change before the arrival, and no
output changes before it. The constraints assume inputs driven by ``sg13g2_buf_2`` and 10 fF
on every output.

.. list-table::
   :header-rows: 1
   :widths: 44 10 14 16 16

   * - Ports
     - Direction
     - Clock
     - ``func`` (ns)
     - ``shift`` (ns)
   * - ``spec_valid``, ``spec_data``, ``spec_last``, ``spec_first``
     - in
     - ``core_clk``
     - 2.9
     - 16
   * - ``spec_ready``
     - out
     - ``core_clk``
     - 2.9
     - 16
   * - ``rpt_ready``
     - in
     - ``core_clk``
     - 3.6
     - 16
   * - ``rpt_valid``, ``rpt_data``
     - out
     - ``core_clk``
     - 3.6
     - 16
   * - ``core_rst_n``, ``scan_in[6:0]``
     - in
     - ``core_clk``
     - 2.6
     - 16
   * - ``scan_out[7:0]``
     - out
     - ``core_clk``
     - 2.6
     - 16
   * - ``ring_rst_n``, ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``,
       ``scan_in[7]``
     - in
     - ``ring_clk``
     - 16
     - 16
   * - ``ring_out``
     - out
     - ``ring_clk``
     - 16
     - 16
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - held at 0
     - held at 1

The spectrum and report budgets are the specification's input and output delays, applied to
both directions of each interface, and the ring's is the specification's 16 ns. The other ports
get 40% of the period, and so does each port in ``shift``, where both clocks are 40 ns. The
clock crossings between ``core_clk`` and ``ring_clk`` lie inside the block and are bounded by
``set_max_delay`` exceptions, which the handed-off SDC keeps.

Resets
------

Both resets are active low. Each is asserted asynchronously and released through a two-flop
synchronizer in its own domain, at the second rising edge of its clock after the pin rises.
``core_rst_n`` must be low for at least 160 ns and ``ring_rst_n`` for at least 80 ns. When both
are low together, each must meet its own minimum, and they may be released in either order.
Both clocks must run while either reset is low, because the minimum lengths rely on the other
domain's synchronizers, and each clock must run for two cycles after its own reset is released.
Outside the resets either clock may stop. An update reaches the core only after one more
``ring_clk`` edge than the one that sampled it, and the status copy is renewed only while both
clocks run.

* At power-up, assert both resets, release them, then load a configuration through the ring.
  ``spec_ready`` stays low until that configuration is current, by the 3,368th ``core_clk``
  edge after the ``ring_clk`` edge that sampled ``ring_update``, so the FFT block can start
  sending at any time.
* Ring operations sampled at the two ``ring_clk`` edges of the release are dropped, and the first
  one can be carried out at the third.
* A core reset alone clears the datapath. Reports not yet transferred are lost, and occasion
  numbers start at 0 again. Where the ring still holds a valid configuration, the core takes it
  again by itself, and ``spec_ready`` rises once its roots are derived.
* A ring reset alone leaves the datapath running with its configuration but invalidates the
  configuration that the ring holds. The host must load a configuration again before a later
  core reset, or the core will wait without one.

What each reset clears and what the host sees is in the Shorebird-PRACH interface, section
Resets.

Streams
-------

The FFT block must drive ``spec_first`` high on beat 0 of the first spectrum of every occasion and
only there, and ``spec_last`` high on beat 511 of every spectrum. The block counts an occasion's
spectra from the marker, so a lost beat or a reset does not move later occasion boundaries. After
a core reset the block discards beats until the next marked beat. The framing rules and their
error counts are in the Shorebird-PRACH interface, section Spectrum stream.

The block sustains one spectrum beat every two cycles in 4-root mode and one every four cycles in
8-root mode. ``rpt_ready`` may be held low for any length of time. No report is dropped, and the
back-pressure reaches ``spec_ready``. From release 1.1 an occasion that an early marker ends is
completed with one zero spectrum, which holds ``spec_ready`` low for a bounded time: while the
broadcast is not held, at most 1,040 cycles in 4-root mode and 3,088 in 8-root mode, and from
release 1.2 up to 2,064 in 4-root mode where the spectrum before the marker was written while a
drain frame owed to an earlier occasion ran (the Shorebird-PRACH interface, section Spectrum
stream); release 1.0 completed it with one zero spectrum per missing spectrum, up to 31 x 2,048
cycles.

From release 1.2 an occasion's reports never wait for the source after its last beat. The frames
that push its last outputs out of the lanes run over a spectrum that has 32 beats, or are drain
frames, and the first of them is cut after 640 cycles of waiting and repeated later. With
``rpt_ready`` high the last report follows the last beat within 2,636 cycles in 4-root mode
(5,086 in 8-root mode) when the final spectrum was written alongside its pass. The FFT block may
therefore pause at any point, also inside a spectrum. A pause costs the next occasion up to one
frame of 1,024 cycles (the Shorebird-PRACH interface, section Report latency).

Each occasion is processed with the configuration of the last update that had reached the core
when its marked beat was accepted. The host changes the configuration between occasions: it stops the stream after an
occasion's last spectrum, updates it through the ring, and resumes once R2 shows the new sequence
number. A source that streams on through a change is held at the next occasion's marked beat
until the new configuration is current (the Shorebird-PRACH interface, section When a
configuration takes effect).

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 6.51 ns, ``ring_clk`` 40 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain i runs through the top's
segment i and then through chain i of lanes 0, 1, 2 and 3. A lane's chains hold 1,055 to 1,056
flops, and the longest chain of the block, lanes included, holds 5,303 flops.
Chain 7 begins with the ``ring_clk`` flops, followed by the block's one lockup latch, which is
open while ``ring_clk`` is low. ``scan_in[7]`` is therefore timed with ``ring_clk`` and every other
scan port with ``core_clk``.

While shifting, the tester drives ``core_clk`` and ``ring_clk`` together from one 40 ns clock, as
our scan shift simulation does, and holds both resets high. ``test_mode`` bypasses the reset
synchronizers, so the reset pins reach every reset flop directly during test. ``scan_en`` is
also the test enable of every clock gate, so every gated flop shifts. Each lane's scan inputs
pass through an AND gate with the scan enable that the lane receives, so that in functional mode
the lanes see the 0 that the RTL ties to them. Both test controls are static within a mode. Only
``func`` and ``shift`` are constrained, and a capture mode was not timed. Release 1.2 puts the
57 registers that the two ECOs added on the chains next to the nearest flop of their clock, so
the top's segments grew by up to 20 flops. The longest chain, chain 7, still holds 5,303 flops
with the lanes and sets the shift time (runs/eco_report_latency.rst).

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/shorebird_prach`` and
``build/handoff/prach_lane``, both from release 3.1's final databases (``make v31``), written in
release 3.1's patched copy with its own settings. The lane's SPEF and Liberty are those
extracted with the technology LEF's via resistance (runs/lane_views_via_resistance.rst), with
which release 3.1's top was signed off. The chip needs the top's views. The top's netlist instantiates ``prach_lane``, so
chip-level LVS and flat timing read the lane's netlist and SPEF as well.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout, with the cells and SRAMs merged in, and at the top the lane's layout placed
       four times
   * - ``LEVEL.lef``
     - the abstract, with pins and their layers, obstructions per layer and the supply pins
       (TopMetal2 at the top, TopMetal1 in the lane)
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, functional mode only, with
       port setup and hold, clock to output, clock tree delays and pin capacitance
   * - ``LEVEL.v``
     - the final netlist, after scan insertion, as placed and routed
   * - ``LEVEL_pwr.v``
     - the same netlist with supply connections, for chip-level LVS
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - the final extraction, with capacitance scaled by 1.12 and 0.88 as sign-off scales it
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the committed SDC as evaluated in each mode on the final layout, with the port delays
       referred to the registers' mean clock arrival

Each Liberty corner of the top is written in a session of its own from the SDC without its
``set_driving_cell`` lines. ``make handoff`` also fails unless the top's GDS has one top cell,
the lane's layout placed four times and every cell and SRAM layout merged in.

We compared the top's slow and fast Liberty views with flat timing of the top and its four lanes
under the same constraints (``make handoff-liberty-check``, runs/handoff_liberty.rst). The check
takes setup and hold at the 89 inputs and the earliest and latest clock to output at the 82
outputs, 342 figures per corner, each counted from the clock's edge at the block's pin. It fails
where the model is kinder than flat timing by more than 50 ps or where a figure is missing from
one view. On release 3.1's layouts it passed, and the model stayed within 34 ps of flat timing
at every port (release 3.0: 29 ps, release 2.0: 13 ps). The check does not cover the ``shift`` mode, the typical
view, input slews and output loads other than zero and 10 fF, or paths from a port to registers
of the other clock. The model leaves out
exceptions with ``-through`` or ``-to``, which the top's SDC uses to bound its clock crossings.

Checks and results
------------------

The table gives what ran at each level of release 3.1 in the whole sign-off runs of ``make
signoff`` on a clean checkout (runs/release_3_1.rst, section Runs).

.. list-table::
   :header-rows: 1

   * - Check
     - ``prach_lane``
     - ``shorebird_prach``
   * - whole sign-off run
     - SIGNOFF PASS, also under the release bars
     - SIGNOFF OPEN (every check passes; of the goals only the specification's die area is
       open)
   * - DRC, the kit's main rules
     - pass, with the SRAMs as black boxes
     - pass, with the lanes and the SRAMs as black boxes
   * - DRC, the kit's extra rules
     - pass in the whole run
     - pass, no marker (``make drc-extra``, in parts, outside sign-off)
   * - DRC, the kit's density rules
     - not run
     - not run
   * - LVS
     - pass, with the SRAMs as black boxes
     - pass, with the lanes and the SRAMs as black boxes
   * - antennas
     - pass
     - pass
   * - static IR drop
     - 0.085% (limit 2.0%)
     - 0.055% (limit 1.0%)
   * - TopMetal2 spacing (TM2.bR), own check
     - no TopMetal2
     - pass

The lanes in the top's GDS are the lane's GDS, which the lane's run checked, and the SRAMs are
the kit's. The top's run leaves the kit's extra rules out (``decks`` in
signoff/shorebird_prach.toml), because they run for hours on a few cores at this size, and the
command leaves them out of a release run of over 10,000 cells. For release 1.0 they ran once on
the top's final GDS outside sign-off. The main deck's tables found only 8,704
``metal1_pin_Offgrid`` markers, all inside the kit's SRAM layouts, whose Metal1 pin shapes lie
off the 5 nm grid, and the extra rules had not finished after 4.3 hours (runs/release.rst). For
release 1.1 ``make drc-extra`` runs the extra rules in ten parts, six at a time (41 minutes).
On the tops of releases 1.0 to 2.0 they found one marker (M2.c1) inside the row decoder of the
kit's two-port SRAM layout and nothing else, and on the tops of releases 3.0 and 3.1 none
(runs/drc_extra.rst).

The block's GDS holds no metal fill. Metal fill and the density rules are left to the chip, since
the density rules were run as a check at neither level.

The top misses the specification's die-area goal, which signoff/pending lists, so the block is
not signed off.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Item
     - Figure
     - Target
     - Cause and listing
   * - die area
     - 8.34 mm2
     - 8.5 mm2 (release 3.0, met), 7 mm2
     - The lanes' SRAM stack columns take 2.9 mm2, the lanes' cells 0.81 mm2 each and the
       spine's 0.64 mm2, and 66% utilization sets the outlines
       (``shorebird_prach_v31:goals:die_area_um2`` in signoff/pending).
   * - DRC density rules
     - not run
     -
     - Left to the chip (section Checks and results).
   * - DRC extra rules at the top of releases 1.0 to 2.0
     - one M2.c1 marker
     - none
     - Inside the kit's two-port SRAM layout (``RM_IHPSG13_2P_ROWDEC6``); the tops of
       releases 3.0 and 3.1 have none (section Checks and results).
   * - the kit's stricter antenna deck
     - no violation in one probe run
     -
     - The probe ran on an earlier layout of the top and its exit status was not kept, so it is
       not claimed as a pass (runs/own_checks.rst).

The README lists the other weaknesses that stay.

sky130 reference
----------------

sky130 is a synthesized reference only. Its netlist comes from the same RTL with the sky130
wrappers, passes the full testbench, and is mapped instance by instance to the IHP netlist for
every SRAM and clock cell. It is never placed or timed, and no sky130 view is handed off.
