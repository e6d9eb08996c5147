Lane views with the technology LEF's via resistance
===================================================

The lane's flow extracts its wires with the platform's RC settings, which give Via1 to Via4
2 ohms, TopVia1 0.4 and TopVia2 0.22. The technology LEF gives 20, 4.0 and 2.2 ohms, and
sign-off's extraction takes the LEF's values. The release's lane SPEF and the Liberty views
that the top reads were therefore written with a tenth of sign-off's via resistance. We wrote
a second set from the released lane database with the LEF's values set before extraction, and
compared it with the release's.

Run
---

``make views-lane-lef timing-lane-lef THREADS=4`` read the release lane database
(build/prach_lane/final.odb, md5 b152a349..., DEF a87762f3...) and wrote into
build/prach_lane/views_lef/:

- prach_lane_slow.lib, prach_lane_typ.lib and prach_lane_fast.lib, each corner in a session of
  its own from the SDC without its set_driving_cell lines (flow/lib/run_views_lef.tcl, which
  takes the steps of run_views.tcl and calls ``use_lef_cut_resistance`` from
  flow/lib/cut_resistance.tcl before extraction);
- prach_lane_slow.spef and prach_lane_fast.spef, the nominal extraction (prach_lane.spef) with
  its capacitance scaled by 1.12 and 0.88, as the final stage scales its own;
- prach_lane.lef, which is byte for byte the release's abstract;
- timing.rpt (flow/lib/run_via_timing.tcl), one session at both corners with the full SDC,
  which extracts the final database with the platform's values and then with the LEF's.

The views took 42 s and the timing session 31 s. The release's views, stamps and scripts were
left as they were.

Extraction
----------

Only the resistance changed. In the timing session's slow SPEF the 56,618 nets hold 414.832 pF
with either value. The sum of a net's resistors is 6.4 times the platform's at the median net,
and the extraction writes 291,483 resistors where it wrote 220,958. The largest increases are on
the scan input nets: ``scan_in[6]`` went from 698 to 1,760 ohms and ``scan_in[2]`` from 580 to
1,642.

Lane timing
-----------

Worst slack in ns, setup and hold at each corner, from timing.rpt:

==============  ==========  =========  ==========  =========
via resistance  setup slow  hold slow  setup fast  hold fast
==============  ==========  =========  ==========  =========
platform        +0.052      +0.187     +1.799      +0.052
technology LEF  +0.010      +0.187     +1.788      +0.044
==============  ==========  =========  ==========  =========

The worst setup endpoint is the same with both values, ``u_ifft.g_stage[0].u_bf2.out_re[12]``
at the slow corner. Its path ends in an a221oi_1 that drives 59 fF with a 1.20 ns slew. The worst
hold endpoint at the fast corner is the delay-line tap ``taps[34][1]`` of
``u_ifft.g_stage[1].u_bf2`` with both values too. Lane sign-off of commit 052eef8 read +0.097 ns
setup and +0.044 ns hold (runs table), so the flow still reads less setup slack than sign-off.

Liberty arcs
------------

flow/lib/liberty_arc_moves.py matches the arcs of two Liberty files by pin, related pin, timing
type, sense, sdf_cond and when. It reads the new tables at the old index points, interpolating
where the two extractions gave other slew or load points, and keeps each table's largest move.
All 294 arcs and 886 tables were found in both files at every corner.

Most of the moves come from the lane's clock tree, which now arrives later. The insertion delay
(clock tree path arcs) rose by 54 to 75 ps. At the median arc, clock to output rose by 61 ps and
input hold by 58 ps, and input setup fell by 52 to 53 ps. Output transition rose by 4 ps at the
median arc. The minimum period at the slow corner rose from 6.458 to 6.500 ns, against the
6.51 ns period.

Median and largest move, new less old, in ps, over each table's largest move (summary tables of
the script's output):

============================  ============  ============  ============
timing type and table         slow          typ           fast
============================  ============  ============  ============
setup_rising                  -52.6, +82.8  -52.9, -57.3  -52.4, -56.8
hold_rising                   +58.2, +62.8  +58.6, +63.5  +58.0, +63.0
rising_edge delay             +61.0, +81.2  +61.4, +77.5  +60.6, +77.2
rising_edge early delay       +60.6, +80.9  +61.3, +77.2  +60.7, +77.1
rising_edge transition        +4.5, +53.4   +4.4, +73.7   +3.9, +98.3
max_clock_tree_path delay     +73.7         +75.0         +70.5
min_clock_tree_path delay     +69.6         +63.7         +54.3
minimum_period                +42.3         +12.5         +17.2
min_pulse_width               +10.2         +10.1         +8.6
============================  ============  ============  ============

The largest moves of each corner, as the script prints them (``--top 4``). The early arcs are the
groups with an sdf_cond. The largest moves sit at the tables' far load or slew points, and the
top's ports present neither.

Slow:

=============================================  ===============  ===========  ===========  ==========  ===========
arc                                            table            at index     before (ns)  after (ns)  change (ps)
=============================================  ===============  ===========  ===========  ==========  ===========
scan_in[1] from core_clk setup_rising          rise_constraint  1.263, 0     -1.721       -1.638      +82.8
scan_out[5] from core_clk rising_edge          cell_rise        0.0966, 0.3  4.615        4.696       +81.2
scan_out[5] from core_clk rising_edge (early)  cell_rise        0.0966, 0.3  4.612        4.693       +80.9
scan_in[1] from core_clk setup_rising          fall_constraint  1.263, 0     -1.706       -1.625      +80.4
=============================================  ===============  ===========  ===========  ==========  ===========

Typical:

=============================================  =========  ========  ===========  ==========  ===========
arc                                            table      at index  before (ns)  after (ns)  change (ps)
=============================================  =========  ========  ===========  ==========  ===========
scan_out[5] from core_clk rising_edge          cell_rise  0, 0.3    2.832        2.909       +77.5
scan_out[5] from core_clk rising_edge (early)  cell_rise  0, 0.3    2.830        2.907       +77.2
scan_out[7] from core_clk rising_edge          cell_rise  0, 0.3    2.597        2.674       +77.0
scan_out[7] from core_clk rising_edge (early)  cell_rise  0, 0.3    2.597        2.674       +76.9
=============================================  =========  ========  ===========  ==========  ===========

Fast:

=============================================  ===============  ========  ===========  ==========  ===========
arc                                            table            at index  before (ns)  after (ns)  change (ps)
=============================================  ===============  ========  ===========  ==========  ===========
scan_out[0] from core_clk rising_edge          fall_transition  0.6       0.739        0.838       +98.3
scan_out[0] from core_clk rising_edge (early)  fall_transition  0.6       0.739        0.838       +98.3
scan_out[0] from core_clk rising_edge          rise_transition  0.6       0.867        0.945       +77.4
scan_out[0] from core_clk rising_edge (early)  rise_transition  0.6       0.867        0.945       +77.4
=============================================  ===============  ========  ===========  ==========  ===========

The tables were generated by
``python3 flow/lib/liberty_arc_moves.py --top 4 build/prach_lane/views/prach_lane_CORNER.lib build/prach_lane/views_lef/prach_lane_CORNER.lib``.

The script failed as it should on three bad inputs. With the hold arc of ``scan_in[7]`` taken
out of a copy of the new slow view, it printed
``FAIL arc scan_in[7] from core_clk hold_rising only in build/prach_lane/views/prach_lane_slow.lib``
and exited 1. It also exited 1 on a copy cut off halfway (``unclosed '(' after values``) and on
a file that does not exist. The slow view compared with itself gave no move and exit 0.

Not checked
-----------

- The top has not been placed, timed or signed off with these views.
- prach_lane_typ.spef is written as well, but it is not compared, because no flat corner reads it.
- The slow and fast sessions' nominal extractions give every net the same total capacitance,
  but 700 nets split it differently between coupling and ground capacitors. We did not trace
  this.
- The resistance ratio above is a ratio of summed resistor values per net, not of a driver to
  load resistance.
- The script compares timing tables only. Pin capacitance and max_transition are left out.
