Runs
====

One row per run that decided something. Setup at the slow corner, hold at the fast corner,
5% derates. Flow figures are the flow's own extraction; sign-off figures are the command's.

=====================================  ==============  =========  =====  =========  ========  =====  ==========
run                                    stage reached   WNS (ns)   TNS    hold (ns)  overflow  DRC    cell area
=====================================  ==============  =========  =====  =========  ========  =====  ==========
lane, 1,500 x 1,000 um (plan)          placement       --         --     --         --        --     115% full
lane, 2,150 x 1,000 um trial           placement       +0.278     0      -0.674     --        --     0.98 mm2
lane, 60 um profile channel            global route    --         --     --         3,214     --     --
lane, 2,110 x 1,030 um                 routed          +0.156     0      +0.100     0         0      1.057 mm2
lane, same, sign-off slack only        sign-off        -0.090     --     +0.085     --        --     --
lane, 2,110 x 1,030 um, whole run      sign-off        +0.025     0      +0.085     --        0      1.056 mm2
lane, 2,220 x 1,030 um, whole run      SIGNOFF PASS    +0.171     0      +0.077     --        0      1.088 mm2
top, 3,025 x 2,260 um (plan)           placement       --         --     --         --        --     100.3% full
top, 260 um spine                      global route    --         --     --         1,062     --     --
top, 350 um spine, H-tree taps         clock tree      -0.991     -227   +0.100     --        --     83% full
top, 350 um spine, builder's tree      routed          +0.333     0      +0.100     0         0      0.621 mm2
top, same, whole run (stopped)         sign-off        pass       0      pass       --        open   --
top, 2,220 um lanes, density 0.72      global route    +0.486     0      -0.064     3 gcells  --     --
top, same, density 0.60                global route    +0.513     0      -0.027     3 gcells  --     --
top, same, hop fences (trial)          global route    +0.395     0      --         207       --     --
top, same, soft bands at the banks     routed          +0.495     0      +0.100     0         0      --
=====================================  ==============  =========  =====  =========  ========  =====  ==========

The records beside this table give the paths, the causes and the fixes:
lane_place_outline.rst, top_place_spine.rst, sram_read_registers.rst, lane_route.rst,
top_route.rst. signoff_prach_lane.txt holds the lane's whole-run verdict lines.

The top's whole run (second last top row) found the trunk buffer and its net both named
``clock_trunk``, which stopped the netlist reader in rtl, equiv, structure, crossings, gatesim
and power; the buffer is now ``clock_trunk_buffer``. With the wider lanes the top's global route
was one track over in 3 gcells at a placement density of 0.72; the density is now 0.60, and
that run had not finished when this table was written.
