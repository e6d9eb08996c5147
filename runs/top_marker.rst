Top with the start-of-occasion marker
=====================================

The marker ``spec_first`` (design review, cases SR-2 and MR-1) changed the top's ingress and
pass control and added a port on the west edge. The lane's RTL did not change, and its
synthesized netlist came out as the same file, so the lane's layout was not rebuilt.

First run
---------

The top was laid out again from synthesis at commit 2af58ed and checked by sign-off without its
bench, deck and power checks (``--only`` run). Every layout and timing check passed except one:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_shift, ring_update

The port buffers were in the placed netlist and gone after the clock tree stage:

.. code-block:: text

   place.v: ring_shift drives sg13g2_buf_2 (port buffer)
   cts.v:   ring_shift drives sg13g2_and3_2

Setup repair after the clock tree may remove a buffer to save a stage of delay, and here it
took the two port buffers whose loads sit next to the north pins. Before the marker the same
repair had left them in place, so the change of netlist only moved the repair's choices.

Fix
---

The top's setup now marks every port buffer do-not-touch right after the buffers are
inserted (``block_keep_port_buffers``, flow/lib/place.tcl). We tried the same on both levels
first. The lane's routed setup slack in the flow then fell from +0.247 to +0.035 ns, because
the repair's path through the lane changed, so the setting stays with the top, which needs it.
The lane's stages ran again with the setting off and gave the same final DEF as before (MD5
4f214303).

Results
-------

Flow figures at the slow corner (setup) and the fast corner (hold). The first run is the
marker's first commit (2af58ed); the second has its correction (13ee427, a spectrum counter in
the ingress) and the port-buffer fix (d1761f2):

=========================  ==============  ==============
figure                     first run       port buffers kept
=========================  ==============  ==============
routed setup slack (flow)  +0.346 ns       +0.109 ns
routed hold slack (flow)   +0.117 ns       +0.135 ns
sign-off setup slack       +0.360 ns       +0.166 ns
sign-off hold slack        +0.116 ns       +0.131 ns
port_buffers               2 ports bare    pass
synthesized cells          19,830          19,881
=========================  ==============  ==============

The sign-off figures come from ``--only`` runs of the layout and timing checks. The worst path of
the second run lies in the peak picker behind lane 1's hop queue, not at a port. The whole runs
are in signoff_prach_lane.txt and signoff_shorebird_prach.txt.
