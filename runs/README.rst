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
top, same, whole run (stopped)         sign-off        pass       0      pass       --        --     --
lane, wires read back (flow)           routed          +0.278     0      +0.114     0         0      1.099 mm2
lane, same, whole run (stopped)        sign-off        -0.040     --     pass       --        --     --
lane, capacitance scaled per corner    SIGNOFF PASS    +0.252     0      +0.104     --        0      1.099 mm2
top, new lane views, 5% kept back      global route    +0.390     0      -0.081     1 gcell   --     --
top, no reserve, ECO (--only run)      sign-off        +0.283     0      +0.118     0         --     --
top, same, whole run                   SIGNOFF PASS    +0.283     0      +0.118     --        0      0.674 mm2
top, marker, --only run                sign-off        +0.360     0      +0.116     --        --     --
top, port buffers kept, --only run     sign-off        +0.166     0      +0.131     --        --     --
lane, make signoff, clean checkout     SIGNOFF PASS    +0.252     0      +0.104     --        0      1.099 mm2
top, same                              SIGNOFF PASS    +0.166     0      +0.131     --        0      0.672 mm2
lane, twiddle change, 2,040 um         routed          -0.063     -0.09  +0.100     0         0      0.984 mm2
lane, scan segments alone, 2,130 um    routed          -0.111     -0.23  +0.052     0         0      1.037 mm2
top, 270 um spine, banks at span       routed          +0.174     0      +0.092     0         0      74.0% full
top, 270 um spine, banks at ends       routed          +0.371     0      +0.097     0         0      74.0% full
lane, both, 1,960 um, 10% kept back    global route    --         --     --         1 gcell   --     --
lane, same, 5% kept back               routed          -0.196     -0.65  +0.052     0         0      --
lane, same, 250 um wire limit (trial)  routed          -1.320     -59    +0.053     0         0      --
lane, same, 0.25 ns early margin       routed          -0.283     -0.38  +0.053     0         0      --
lane, same, 0.15 ns early margin       routed          +0.052     0      +0.052     0         0      0.924 mm2
lane, same, --only timing              sign-off        +0.097     --     +0.044     --        --     --
top, 320 um spine, banks at ends       routed          +0.245     0      +0.131     0         0      0.665 mm2
lane, clean checkout da681bd           SIGNOFF FAIL    +0.097     0      +0.044     --        1      0.924 mm2
lane, M1.e ECO                         routed          +0.052     0      +0.052     0         0      0.924 mm2
top, on the ECO lane's views           routed          +0.153     0      +0.123     0         0      0.670 mm2
lane, make signoff, clean 9b46655      SIGNOFF PASS    +0.097     0      +0.044     --        0      0.924 mm2
top, same                              SIGNOFF FAIL    +0.051     0      +0.121     --        0      0.670 mm2
top, LEF via resistance in ECO only    routed          +0.004     0      +0.121     0         0      0.671 mm2
top, same in the final repair too      routed          +0.169     0      +0.121     0         0      0.671 mm2
top, same, --only timing               sign-off        +0.252     --     +0.121     --        --     --
lane, pin region 1 um in (trial)       routed          -0.198     -0.20  +0.054     0         0      0.919 mm2
lane, make signoff, clean 052eef8      SIGNOFF PASS    +0.097     0      +0.044     --        0      0.924 mm2
top, same                              SIGNOFF OPEN    +0.252     0      +0.121     --        0      0.671 mm2
lane views, LEF via resistance (flow)  views           +0.010     0      +0.044     --        --     --
top ECO, patch routed (flow)           routed          -0.475     -1.66  +0.121     0         0      67.9% full
top ECO, repaired (flow)               routed          +0.128     0      +0.121     0         0      67.9% full
top ECO, sign-off subset               sign-off        +0.238     0      +0.120     --        --     --
lane, make signoff, release 1.1        SIGNOFF PASS    +0.097     0      +0.044     --        0      0.924 mm2
top ECO, same                          SIGNOFF OPEN    +0.238     0      +0.120     --        0      0.676 mm2
top (release 1.0 layout), same         SIGNOFF OPEN    +0.252     0      +0.121     --        0      0.671 mm2
top ECO 1.2, patch routed (flow)       routed          -7.394     -288   +0.055     0         0      --
top ECO 1.2, one repair round (flow)   routed          -0.101     -0.10  +0.093     0         0      --
top ECO 1.2, two rounds (flow)         routed          +0.103     0      +0.093     0         0      --
top ECO 1.2, clean dfdf2bb, whole run  SIGNOFF FAIL    +0.131     0      +0.079     --        0      0.688 mm2
top ECO 1.2, leaves sized, subset      sign-off        +0.179     0      +0.091     --        --     --
lane, make signoff, release 1.2        SIGNOFF PASS    +0.097     0      +0.044     --        0      0.924 mm2
top ECO 1.2, same                      SIGNOFF OPEN    +0.179     0      +0.091     --        0      0.688 mm2
lane 2.0, 1,930 um, 5% kept back       global route    +0.304     0      +0.023     3 gcells  --     --
lane 2.0, same, 0% kept back           routed          -0.393     -0.46  +0.050     0         0      68.1% full
lane 2.0, 0.6 ns data slew             routed          -0.111     -0.11  +0.050     0         0      68.7% full
lane 2.0, 0.4 ns early margin          routed          +0.160     0      +0.050     0         0      0.916 mm2
lane 2.0, same, whole run              SIGNOFF FAIL    +0.237     0      +0.052     --        0      0.916 mm2
top 2.0, first                         routed          +0.276     0      +0.142     0         0      --
top 2.0, same, sign-off subset         sign-off        pass       --     pass       --        --     --
lane 2.0, 1,950 um                     routed          +0.212     0      +0.050     0         0      0.918 mm2
lane 2.0, same, whole run              SIGNOFF PASS    +0.325     0      +0.048     --        0      0.918 mm2
top 2.0, 0.5 ns slew, lane drivers     routed          +0.267     0      +0.120     0         0      68.7% rows
top 2.0, same, whole run               SIGNOFF FAIL    +0.332     0      +0.119     --        0      0.706 mm2
top 2.0, no slew limit                 routed          +0.016     0      +0.132     0         0      69.2% rows
top 2.0, 0.10 ns margin (trial)        routed          +0.021     0      +0.132     0         0      66.0% rows
top 2.0, 0.20 ns margin (trial)        routed          +0.062     0      +0.132     0         0      68.5% rows
top 2.0, 0.15 ns margin                routed          +0.056     0      +0.132     0         0      67.9% rows
lane 2.0, 0.8 ns data slew (trial)     routed          +0.250     0      +0.050     0         0      0.917 mm2
lane 2.0, make signoff, clean 13376a0  SIGNOFF PASS    +0.325     0      +0.048     --        0      0.918 mm2
lane 2.0, same, --release              SIGNOFF PASS    +0.325     0      +0.048     --        0      0.918 mm2
top 2.0, same checkout at f2d72f6      SIGNOFF OPEN    +0.137     0      +0.132     --        0      0.697 mm2
lane 2.0, hold margin 0.05 (trial)     routed          +0.252     0      +0.051     0         --     0.911 mm2
lane 2.0, same, 0.3 ns early margin    routed          +0.246     0      +0.051     0         --     0.908 mm2
lane 2.0, placement keeps no repairs   global route    --         --     --         3 gcells  --     --
lane 2.0, same, slack spent for area   global route    -0.025     -0.03  +0.046     --        --     --
lane 2.0, same, no synthesis buffers   routed          -1.048     -4.07  +0.049     0         --     0.913 mm2
lane 2.0, 1,940 um, hold 0.05          routed          +0.252     0      +0.050     0         --     68.1% rows
top 2.0, 320 um spine, hold 0.05       routed          +0.148     0      +0.080     0         --     63.5% placeable
lane 2.0, 1,945 um, 0.3 ns margin      routed          -0.114     -0.11  +0.048     0         --     0.907 mm2
lane 2.0, 1,945 um, 0.4 ns margin      routed          +0.255     0      +0.048     0         --     0.911 mm2
top 2.0, 315 um spine                  routed          +0.177     0      +0.082     0         --     0.653 mm2
lane 2.0, 1,945 um, working-build run  SIGNOFF PASS    +0.345     0      +0.050     --        0      0.911 mm2
lane 2.0, make signoff, clean 7336115  SIGNOFF PASS    +0.345     0      +0.050     --        0      0.911 mm2
lane 2.0, same, --release              SIGNOFF PASS    +0.345     0      +0.050     --        0      0.911 mm2
top 2.0, same                          SIGNOFF OPEN    +0.200     0      +0.079     --        0      0.653 mm2
lane 3.0, 1,880 um, builder's tree     routed          +0.274     0      +0.051     0         0      69.1% rows
top 3.0, 3,785 um, builder's tree      routed          +0.175     0      +0.080     0         0      68.5% rows
lane 3.0, 1,880 um, designed tree      routed          +0.278     0      +0.060     0         0      69.3% rows
lane 3.0, 1,915 um, designed tree      routed          +0.451     0      +0.059     0         0      67.6% rows
top 3.0, 1,915 um lanes, designed      routed          --         --     --         0         11     --
lane 3.0, 1,920 um (growth 1.085)      routed          +0.250     0      +0.060     0         0      67.2% rows
top 3.0, 320 um spine                  routed          +0.223     0      +0.100     0         0      63.6% placeable
top 3.0, 319 um spine                  routed          +0.222     0      +0.090     0         0      63.7% placeable
top 3.0, 317 um spine                  routed          +0.165     0      +0.102     0         0      64.3% placeable
lane 3.0, working build, no record     SIGNOFF FAIL    +0.329     0      +0.055     --        0      0.808 mm2
top 3.0, sign-off subset               sign-off        +0.175     0      +0.100     --        0      0.641 mm2
lane 3.0, make signoff, clean fb900db  SIGNOFF PASS    +0.329     0      +0.055     --        0      0.808 mm2
lane 3.0, same, --release              SIGNOFF PASS    +0.329     0      +0.055     --        0      0.808 mm2
top 3.0, same                          SIGNOFF OPEN    +0.175     0      +0.100     --        0      0.641 mm2
top 3.1, release 3.0's settings        routed          +0.196     0      +0.101     0         0      64.4% placeable
lane 3.1, working build, record        SIGNOFF PASS    +0.329     0      +0.055     --        0      0.808 mm2
top 3.1, sign-off subset               sign-off        pass       0      pass       --        --     --
lane 3.1, make signoff, clean a9a0291  SIGNOFF PASS    +0.329     0      +0.055     --        0      0.808 mm2
top 3.1, same, no pending row          SIGNOFF FAIL    +0.227     0      +0.099     --        0      0.642 mm2
lane 3.1, make signoff, clean 0344c76  SIGNOFF PASS    +0.329     0      +0.055     --        0      0.808 mm2
lane 3.1, same, --release              SIGNOFF PASS    +0.329     0      +0.055     --        0      0.808 mm2
top 3.1, same                          SIGNOFF OPEN    +0.227     0      +0.099     --        0      0.642 mm2
=====================================  ==============  =========  =====  =========  ========  =====  ==========

The records beside this table give the paths, the causes and the fixes:
lane_place_outline.rst, top_place_spine.rst, sram_read_registers.rst, lane_route.rst,
top_route.rst, top_marker.rst, area_recovery.rst, scan_segments.rst, clock_boundary.rst,
handoff_liberty.rst and release.rst; for release 1.1 lane_views_via_resistance.rst,
eco_short_occasion.rst, drc_extra.rst and release_1_1.rst; for release 1.2
eco_report_latency.rst and release_1_2.rst; for release 2.0 power_breakdown.rst,
power_breakdown_2_0.rst and release_2_0.rst; for release 3.0 power_breakdown_3_0.rst and
release_3_0.rst; for release 3.1 release_3_1.rst. signoff_prach_lane.txt,
signoff_shorebird_prach.txt, signoff_shorebird_prach_eco2.txt, signoff_prach_lane_v2.txt,
signoff_shorebird_prach_v2.txt, signoff_prach_lane_v3.txt, signoff_shorebird_prach_v3.txt,
signoff_prach_lane_v31.txt and signoff_shorebird_prach_v31.txt hold the whole runs'
verdict lines, signoff.csv their recorded figures, and own_checks.rst the project's own checks
on the same layouts.

The top's first whole run found the trunk buffer and its net both named ``clock_trunk``, which
stopped the netlist reader in rtl, equiv, structure, crossings, gatesim and power; the buffer is
now ``clock_trunk_buffer``. With the wider lanes the top's global route was one track over in 3
gcells at densities 0.72 and 0.60 (an earlier table gave 41, the script's line number in the
router's message); soft bands beside the buffer banks cleared them (top_route.rst, section
Wider lanes). The next whole run was stopped once it had shown the electrical failures that
led to the extraction fix (top_route.rst, section Extraction and the final ECO); the lane's run
after that fix missed setup by 0.040 ns on the nominal extraction and was stopped too.

The top's whole run of 9b46655 failed electrical on two scan-enable pins of the east banks'
capture flops, 2.624 and 2.612 ns against 2.507 ns at the slow corner. Their net ran 2.7 mm from
one buffer, and sign-off read 4,000 ohms on it where the flow read 1,460: the platform's RC
settings give every via 2 ohms, where the technology LEF and sign-off's extraction give Via1
to Via4 20 ohms, TopVia1 4.0 and TopVia2 2.2. With the LEF's values in the top's ECO only, its
slew repair fixed the net but the final setup fell to +0.004 ns; with them in the repair on
extracted wires as well, the flow read +0.169 ns and sign-off +0.252 ns (the flow had read
0.10 ns more than sign-off before). The lane keeps the platform's values: its flow reads less
slack than sign-off (+0.052 against +0.097 ns), and its layout is unchanged. A lane layout with
its pin region 1 um further in, to close the pin-reach miss, missed setup by 0.198 ns at one
IFFT register in the flow, so the signed-off lane stays.
