Functional ECO patches
======================

The RTL, bench and layouts of release 1.0 stay in the tree as they were released. Each later
release is a functional ECO whose RTL and test changes are patches here. make copies the tree
and applies the patches in this order, each one on the result of those before it:

.. list-table::
   :header-rows: 1

   * - Release
     - Patches
     - Change
   * - 1.1
     - ``rtl.patch``, ``bench.patch``, ``instance_map.patch``
     - an early marker ends the open occasion with one all-zero spectrum
   * - 1.2
     - ``rtl_1_2.patch``, ``bench_1_2.patch``, ``instance_map_1_2.patch``
     - the frames owed to an ended occasion never wait on the source

Release 1.1's copy (``make eco-tree``) holds its three patches, and release 1.2's copy (``make
eco2-tree``) holds all six. The 1.2 patches are made against release 1.1's copy, so release 1.1
rebuilds unchanged. Each release's layout starts from the one before it: release 1.1 from
release 1.0's top, release 1.2 from release 1.1's (flow/eco.mk).
