Shorebird-PRACH integration notes
=================================

Shorebird-PRACH is delivered as one hard macro, ``shorebird_prach``, for IHP SG13G2. It contains
four instances of the hardened partition ``prach_lane`` and 28 SRAM macros. The ports and their
behaviour are specified in the Shorebird-PRACH interface document, and the floorplan, clocking
and budgets in the Shorebird-PRACH block plan. These notes cover what chip integration has to
provide and what it receives.

The outline is not final. It was planned at 3,025 x 2,260 um (6.84 mm2), but the lane's cells
do not fit the planned lane. Trial placement needs a die of about 4,325 x 2,260 um (9.8 mm2),
which is over the specification's 7 mm2 (Shorebird-PRACH block plan, section Sizing). Until the
lane is made smaller, the outline, the pin positions and the strap offsets follow from the lane
width that the floorplan derives.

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

The port budgets count from the mean arrival of ``core_clk`` at the block's registers. The
spectrum interface takes 2.9 ns outside the block in each direction, the report interface 3.6 ns
and the ring 16 ns. The chip's tree must deliver ``core_clk`` to the FFT block, the MAC scheduler
and this block's pin balanced against the block's insertion delay.

In ``shift`` mode the tester drives both clocks at 40 ns (25 MHz).

Reset sequencing
----------------

Both resets are active low, asserted asynchronously and released inside the block through a
synchronizer. Both clocks must run while either reset is asserted and for two cycles of its own
clock after its release, because the minimum lengths rely on the other domain's synchronizers.

* Each reset is held low for its minimum length (Shorebird-PRACH interface, section Resets).
* At power-up, assert both, release them in either order, then load a configuration through the
  ring. ``spec_ready`` stays low until that configuration is current, so the FFT block can start
  sending at any time.
* A core reset alone clears the datapath and restores the last accepted configuration from the
  ring by itself. Reports not yet transferred are lost, and occasion numbers start at 0 again.
* A ring reset alone leaves the datapath running with its configuration, but invalidates the
  ring's held configuration. The host must load a configuration again before a later core reset,
  or the core will wait without one.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
   * - ``spec_valid``, ``spec_ready``, ``spec_data[63:0]``, ``spec_last``, ``spec_first``
     - west
     - on the spine, 10 um inside its north and south edges
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - east
     - on the spine, as on the west edge
   * - ``ring_*``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - north
     - over the 25 um channel between the north lanes

Pins on the west and east edges are on Metal3 and Metal5, and pins on the north edge on Metal2
and Metal4. The block uses every layer up to TopMetal1 for signals and TopMetal2 for its supply
straps, so the chip routes no signals over it.

Power
-----

The block's supply pins are its TopMetal2 straps (VDD and VSS, 4 um wide, 40 um pitch, 10 um
apart), which cross the whole outline, lanes included. The chip grid connects to them. Below
them the top's TopMetal1 straps and the lanes' TopMetal1 pins carry the supply into the lanes,
and no lane has a supply connection of its own at the chip level.

The block meets the specification's 3% static IR drop per rail from its TopMetal2 pins down to
every cell (1.0% in the top and 2.0% in a lane). Any drop in the chip grid up to those pins comes
on top of it.

The straps are under 5 um wide, so the kit's TM2.bR spacing rule does not apply to them. Chip
straps placed next to them must still keep the rule where either line is 5 um or wider.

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
segment i and then through chain i of lanes 0, 1, 2 and 3. Chain 7 begins with the ``ring_clk``
flops, followed by a lockup latch, so ``scan_in[7]`` is timed with ``ring_clk`` and every other
scan port with ``core_clk``. Each lane's scan inputs pass through an AND gate with the scan
enable that the lane receives, so that in functional mode the lanes see the 0 that the RTL
ties to them. ``test_mode`` bypasses the reset synchronizers, so the reset pins
control every reset during test. Both test controls are static within a mode. Only ``func`` and
``shift`` are constrained.

Hand-off views
--------------

Each level, ``shorebird_prach`` and ``prach_lane``, is handed off with the following views.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the layout, with the lanes and the SRAM macros merged in
   * - LEF
     - the abstract, with pins, obstructions and the TopMetal2 (top) or TopMetal1 (lane) supply
       pins
   * - Liberty
     - one timing model per corner (slow 1.08 V 125 C, fast 1.32 V -40 C)
   * - netlist
     - the Verilog netlist after scan insertion, as placed and routed
   * - SPEF
     - the parasitics extracted from the routed layout
   * - SDC
     - one per mode, ``func`` and ``shift``

sky130 reference
----------------

sky130 is a synthesized reference only. Its netlist comes from the same RTL with the sky130
wrappers, passes the full testbench, and is mapped instance by instance to the IHP netlist for
every SRAM and clock cell. It is never placed or timed, and no sky130 view is handed off.
