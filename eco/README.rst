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
   * - 2.0
     - ``rtl_2_0.patch``, ``layout_2_0.patch``, ``instance_map_2_0.patch``
     - the same function at less power and area: segmented flop delay lines, complex products
       with three multiplications, and both levels' layout settings
   * - 3.0
     - ``rtl_3_0.patch``, ``layout_3_0.patch``, ``instance_map_3_0.patch``
     - the same function in a smaller lane: the 512- and 128-word delay lines two words a row in
       single-port SRAMs, the 64-word line in a two-port SRAM, a status copy that stays stable
       while the ring side may take it, and both levels' layout settings with a designed clock
       structure
   * - 3.1
     - ``rtl_3_1.patch``, ``instance_map_3_1.patch``
     - every occasion takes the configuration committed last when its marked beat was accepted,
       and a core reset can only lower the status copy's load enable

Release 1.1's copy (``make eco-tree``) holds its three patches, and release 1.2's copy (``make
eco2-tree``) holds all six. The 1.2 patches are made against release 1.1's copy, so release 1.1
rebuilds unchanged. Each release's layout starts from the one before it: release 1.1 from
release 1.0's top, release 1.2 from release 1.1's (flow/eco.mk).

Release 2.0 is not an ECO. Its copy (``make v2-tree``) holds all nine patches and builds both
levels anew with its own Makefile into ``build/v2/build`` (``make v2``, ``flow/v2.mk``), so that
the top synthesizes, scans and places the logic of releases 1.1 and 1.2 like the rest. Its bench
is release 1.2's patched bench, unchanged. The layout patch changes only the levels' own
settings in ``flow/prach_lane`` and ``flow/shorebird_prach``, and the layout scripts that all
releases share take a new setting only where a release's own settings name it.

Release 3.0 is a derivative on the same footing. Its copy (``make v3-tree``) holds release 2.0's
nine patches and its own three, and builds into ``build/v3/build`` (``make v3``,
``flow/v3.mk``). Its RTL patch also adds the new wrappers and the SRAM models that the unit
benches read. Its layout patch changes the levels' settings and the shared layout scripts in the
copy only, where they read the new SRAMs' views and build the clock structure, so releases 1.0
to 2.0 keep theirs.

Release 3.1 repairs release 3.0's pass control and status copy. Its copy (``make v31-tree``)
holds release 3.0's twelve patches and its own two. ``rtl_3_1.patch`` changes ``pass_ctrl``,
``spec_ingress``, ``shorebird_prach`` and ``cfg_status_cdc``, and the spectrum path's unit bench for
the new ports, and ``instance_map_3_1.patch`` brings the instance map to the top's four new
registers. Both levels are laid out anew
with release 3.0's settings into ``build/v31/build`` (``make v31``, ``flow/v31.mk``); the lane's
RTL is release 3.0's. The copies of releases 2.0 to 3.1 are made by ``flow/release.mk``. The
patches of releases 1.1 to 3.0 and release 2.0's layout patch are locked.
