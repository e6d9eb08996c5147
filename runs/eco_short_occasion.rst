ECO: short occasions in one pass
================================

Release 1.1 changes the top's RTL so that an early marker ends the open occasion with one
all-zero spectrum (interface document, section on framing; design review, MR-3). The release
1.0 RTL and layouts stay as they are. The change is ``eco/rtl.patch``, and ``make eco`` puts it
into the released top's final database (flow/lib/run_eco.tcl). The lanes did not change.

How the ECO works
-----------------

- ``eco/rtl.patch``, ``eco/bench.patch`` and ``eco/instance_map.patch`` are applied to a copy
  of the tree (build/eco/tree), whose RTL is synthesized with the release's script and
  constraints (build/eco/synth.v).
- ``flow/lib/eco_cones.py`` simulates the release's and the new synthesized netlist on the same
  16,384 random values at every source (register and macro outputs, input ports) and compares
  every endpoint. Endpoints whose values differ, and the new registers, get their cone of the
  new netlist copied in. The equivalence checks afterwards prove the result.
- ``flow/lib/run_eco.tcl`` opens the released top's final database, adds the new registers and
  gates, rewires the changed endpoints and removes the cells that are left without a load. All
  release cells are locked, the new cells are placed next to the cells they connect to and
  legalised, and only nets whose pins changed are routed again. A repair on extracted wires,
  with the technology LEF's via resistance, adds buffers and sizes new cells, and the changed
  nets are routed once more.

Figures
-------

From ``build/eco/cones_report.txt`` and ``build/eco/final.log`` of ``make eco`` and the frozen
check of the ECO's whole run in ``make signoff`` on a clean checkout of commit 025d802
(runs/release_1_1.rst):

====================================  =======
endpoints compared                    20,921
endpoints changed                     124
registers added                       27
gates copied from the new netlist     375
cells removed (no load left)          100
cells added (frozen check)            425 (402 of the patch, 23 repair buffers)
nets routed again (frozen check)      969
cells moved, cells resized            0, 0
router violations, antenna nets       0, 0
====================================  =======

The changed endpoints are the ingress's ``spectra_done`` and its three new registers
(``cutting``, ``occasion_cut``, ``cut_index``), the pass control's sequencing registers, the
descriptor queue's tag and index, the buffer's command registers, the clock-gate enables of the
descriptor entries and ``last_tag``, and bits 6, 7, 8 and 15 of the tag register of each lane
hop.

Timing and the bench figure, before (release 1.0) and after the ECO:

===================================================  ==============  ==============
figure                                               release 1.0     ECO
===================================================  ==============  ==============
setup slack, sign-off, slow corner                   +0.252 ns       +0.238 ns
hold slack, sign-off, fast corner                    +0.121 ns       +0.120 ns
flow's setup slack on its own extraction             +0.169 ns       +0.128 ns
``short_occasion_hold_4root_cycles`` (framing run)   31,748          1,028
``short_occasion_hold_8root_cycles`` (framing run)   63,500          3,078
===================================================  ==============  ==============

The ECO's figures are those of its whole run; release 1.0's come from the same scenarios run on
release 1.0's RTL as separate bench runs, before they were folded into the framing run, with the
limit raised (``+hold_limit=1000000``): 32-spectrum occasions cut after their first spectrum.

What failed on the way
----------------------

- The first repair used the release's setup margin of 0.25 ns. Release paths stood at 0.169 ns
  in the flow's extraction, so the repair buffered 2,162 of them and padded 187 hold paths that
  already met hold. The ECO's margins are 0.15 ns for setup, under the release's worst path, and
  0 for hold, and the repair then touched only the new paths.
- With the release cells locked only for legalisation, the router moved one held cell by a
  site (``_13881_``), which the frozen placement check reported. The cells now stay locked
  through routing.
- New registers joined their reference register's clock leaf, and five leaf buffers then drove
  10 loads against the library's limit of 8 (sign-off's electrical check). They now join a leaf
  at the same depth of the tree with room. Reset nets with no room are left to the repair,
  which buffers them.
- The bench's seven new runs took the design description to 19 runs, where sign-off allows
  twelve. The scenarios now run inside the framing run.
- Sign-off resolves the design description's paths from the project's root, so the copy's own
  description named the release's RTL. ``flow/lib/eco_design.py`` writes one whose paths lead
  into the copy.

The ECO's whole run passes every check but the die-area goal, which the ECO keeps from the
released outline (runs/signoff_shorebird_prach_eco.txt). The kit's extra DRC rules on the ECO's
GDS are in runs/drc_extra.rst.
