Top-level Liberty against flat timing
=====================================

The top's Liberty views are written by ``make handoff`` from the top's final database, with
the lanes by their own Liberty views, in one session per corner and in the functional mode. We
compared the slow and fast views with flat timing of the same ports on the release layouts of
commit 052eef8 (lane DEF a87762f3..., top DEF 2146deac..., as a clean checkout of the commit
rebuilt them); ``make handoff handoff-liberty-check`` took 4 min 38 s at four threads. Earlier
runs on the layouts of commits 3d1f55b and 9b46655 had passed with differences of up to 19 and
14 ps.

``make handoff-liberty-check`` runs four sessions of the static timer
(tests/checks/liberty_flat.tcl) and compares their figures (tests/checks/liberty_compare.py):

- flat: the top's final netlist with the lane's final netlist in all four instances, each
  level's final SPEF at the corner (capacitance scaled by 1.12 or 0.88);
- model: the top's Liberty of the corner as one cell in a wrapper with the top's ports.

Both read the committed SDC in the functional mode without its port delays and driving cells,
propagate the clocks and set the uncertainty to zero. Each port then gets a zero delay against
the clock of its Liberty arcs, so every figure belongs to the block alone:

- at an input, setup is the period less the setup slack, and hold is the negative hold slack;
- at an output, the latest clock to output is the period less the setup slack, and the earliest
  is the hold slack.

That gives 342 figures per corner on 89 inputs and 82 outputs. The check fails where a figure
has a path in one view only, or where the model is kinder than flat by more than 50 ps (setup,
hold or latest output lower, earliest output higher). It failed on all 342 figures with the
slow and fast views swapped, and on a missing log.

Results
-------

The check passed. Worst difference, model less flat, in ps, over the ports of each class
(build/handoff/liberty_check/compare.txt of that run):

================  ======  =====  ====  =============  ===============
ports             corner  setup  hold  latest output  earliest output
================  ======  =====  ====  =============  ===============
spectrum          slow       -1    +1             +6               -2
reports           slow        0    +1             +7               -2
ring              slow       +1    -1             +5               +1
test and reset    slow       +2    -2            +13               +3
spectrum          fast        0     0             +3               -1
reports           fast        0     0             +3               -1
ring              fast       -1     0             -1               -1
test and reset    fast        0     0             +5               -1
================  ======  =====  ====  =============  ===============

Every figure counts from the clock's edge at the top's clock port. At the slow corner the
spectrum and report inputs need a setup of down to -2.28 ns and a hold of up to 2.80 ns, and
their outputs switch up to 5.21 ns after the edge, because their registers sit behind about
3 ns of clock tree. The SDC's port budgets count instead from the registers' mean clock
arrival, so at chip level the block's insertion delay (below) is balanced against the clock of
its neighbours.

The largest difference is the latest output of ``scan_out[0]`` at the slow corner, 6.022 ns in
the model against 6.009 ns flat, on the pessimistic side. The model gives each output as its
driver's delay table over the load, where flat timing sees the routed net; we did not trace the
picoseconds further. The kindest model figures are the earliest output of ``scan_out[0]`` at the
slow corner, 3 ps later than flat, and the hold of ``core_rst_n`` there, 2 ps under flat.

Clock insertion delay, in ns:

======  ========  ===============  ===============
corner  clock     flat (min, max)  model (min, max)
======  ========  ===============  ===============
slow    core_clk  2.977, 3.950     3.135, 3.763
slow    ring_clk  1.159, 1.296     1.220, 1.243
fast    core_clk  1.261, 1.637     1.328, 1.559
fast    ring_clk  0.522, 0.590     0.550, 0.563
======  ========  ===============  ===============

Flat is the earliest and latest arrival at the registers of every level, lanes included, and
the model gives its clock tree delays at zero clock slew. Every flat figure is the model's times
0.95 (min) or 1.05 (max) to within 1 ps, but for the latest ``ring_clk`` arrival at the slow
corner (1.296 ns flat, 1.305 ns from the model), so the model's tree delays are written without
the SDC's 5% derates and agree once these are applied.

Not compared
------------

- The shift mode, since the Liberty describes the functional mode only. There ``scan_en`` and
  ``test_mode`` are held by case analysis and carry no arc.
- The typical view, for which no corner of flat timing exists.
- Other input slews and output loads than zero and the SDC's 10 fF.
- Paths from a port to registers of the other clock. The router warns that the model leaves
  out exceptions with ``-through`` or ``-to``, and the top's SDC bounds the clock crossings
  with such exceptions.
