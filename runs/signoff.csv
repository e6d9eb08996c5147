name,figure,value
prach_lane,bench_cycles,21038
prach_lane,bench_occasion_cycles,1283
prach_lane,bench_pass_cycles,1024
prach_lane,bench_report_latency_cycles,1609
prach_lane,cell_area_um2,924332
prach_lane,core_area_um2,1.98451e+06
prach_lane,die_area_um2,2.0188e+06
prach_lane,excepted_endpoints,0
prach_lane,exceptions,2
prach_lane,hold_slack_ns,0.04402
prach_lane,period_ns,6.51
prach_lane,power_mw,102.866
prach_lane,setup_slack_ns,0.09742
prach_lane,synth_cells,46025
prach_lane,timed_endpoints,27532
prach_lane,wire_length_um,2.28831e+06
prach_lane_v2,bench_cycles,21032
prach_lane_v2,bench_early_end_next_latency_4root_cycles,1675
prach_lane_v2,bench_occasion_cycles,1283
prach_lane_v2,bench_pass_cycles,1023
prach_lane_v2,bench_paused_report_latency_4root_cycles,2280
prach_lane_v2,bench_paused_report_latency_4root_marker_cycles,3440
prach_lane_v2,bench_paused_report_latency_8root_cycles,3658
prach_lane_v2,bench_paused_report_latency_8root_marker_cycles,5062
prach_lane_v2,bench_report_latency_cycles,1640
prach_lane_v2,bench_short_occasion_hold_4root_cycles,1028
prach_lane_v2,bench_short_occasion_hold_8root_cycles,3080
prach_lane_v2,cell_area_um2,910618
prach_lane_v2,core_area_um2,1.96889e+06
prach_lane_v2,die_area_um2,2.00335e+06
prach_lane_v2,excepted_endpoints,0
prach_lane_v2,exceptions,2
prach_lane_v2,hold_slack_ns,0.050264
prach_lane_v2,period_ns,6.51
prach_lane_v2,power_mw,77.5161
prach_lane_v2,setup_slack_ns,0.345267
prach_lane_v2,synth_cells,42898
prach_lane_v2,timed_endpoints,29134
prach_lane_v2,wire_length_um,2.17948e+06
prach_lane_v3,bench_cycles,21032
prach_lane_v3,bench_early_end_next_latency_4root_cycles,1675
prach_lane_v3,bench_occasion_cycles,1283
prach_lane_v3,bench_pass_cycles,1023
prach_lane_v3,bench_paused_report_latency_4root_cycles,2280
prach_lane_v3,bench_paused_report_latency_4root_marker_cycles,3440
prach_lane_v3,bench_paused_report_latency_8root_cycles,3658
prach_lane_v3,bench_paused_report_latency_8root_marker_cycles,5062
prach_lane_v3,bench_report_latency_cycles,1640
prach_lane_v3,bench_short_occasion_hold_4root_cycles,1028
prach_lane_v3,bench_short_occasion_hold_8root_cycles,3080
prach_lane_v3,cell_area_um2,807682
prach_lane_v3,core_area_um2,1.73399e+06
prach_lane_v3,die_area_um2,1.7664e+06
prach_lane_v3,excepted_endpoints,0
prach_lane_v3,exceptions,2
prach_lane_v3,hold_slack_ns,0.054596
prach_lane_v3,period_ns,6.51
prach_lane_v3,power_mw,72.1434
prach_lane_v3,setup_slack_ns,0.328632
prach_lane_v3,synth_cells,40845
prach_lane_v3,timed_endpoints,25224
prach_lane_v3,wire_length_um,2.21235e+06
prach_lane_v31,bench_cycles,21032
prach_lane_v31,bench_early_end_next_latency_4root_cycles,1675
prach_lane_v31,bench_occasion_cycles,1283
prach_lane_v31,bench_pass_cycles,1023
prach_lane_v31,bench_paused_report_latency_4root_cycles,2280
prach_lane_v31,bench_paused_report_latency_4root_marker_cycles,3440
prach_lane_v31,bench_paused_report_latency_8root_cycles,3658
prach_lane_v31,bench_paused_report_latency_8root_marker_cycles,5062
prach_lane_v31,bench_report_latency_cycles,1640
prach_lane_v31,bench_short_occasion_hold_4root_cycles,1028
prach_lane_v31,bench_short_occasion_hold_8root_cycles,3080
prach_lane_v31,cell_area_um2,807682
prach_lane_v31,core_area_um2,1.73399e+06
prach_lane_v31,die_area_um2,1.7664e+06
prach_lane_v31,excepted_endpoints,0
prach_lane_v31,exceptions,2
prach_lane_v31,hold_slack_ns,0.054596
prach_lane_v31,period_ns,6.51
prach_lane_v31,power_mw,72.1434
prach_lane_v31,setup_slack_ns,0.328632
prach_lane_v31,synth_cells,40845
prach_lane_v31,timed_endpoints,25224
prach_lane_v31,wire_length_um,2.21235e+06
shorebird_prach,bench_cycles,21038
shorebird_prach,bench_occasion_cycles,1283
shorebird_prach,bench_pass_cycles,1024
shorebird_prach,bench_report_latency_cycles,1609
shorebird_prach,cell_area_um2,671491
shorebird_prach,core_area_um2,1.20777e+06
shorebird_prach,die_area_um2,9.3891e+06
shorebird_prach,excepted_endpoints,668
shorebird_prach,exceptions,6
shorebird_prach,hold_slack_ns,0.120607
shorebird_prach,max_delays_ns,46.51
shorebird_prach,period_ns,6.51
shorebird_prach,power_mw,433.178
shorebird_prach,setup_slack_ns,0.251799
shorebird_prach,synth_cells,19881
shorebird_prach,timed_endpoints,28280
shorebird_prach,wire_length_um,2.52394e+06
shorebird_prach_eco,bench_cycles,21038
shorebird_prach_eco,bench_occasion_cycles,1283
shorebird_prach_eco,bench_pass_cycles,1024
shorebird_prach_eco,bench_report_latency_cycles,1609
shorebird_prach_eco,bench_short_occasion_hold_4root_cycles,1028
shorebird_prach_eco,bench_short_occasion_hold_8root_cycles,3078
shorebird_prach_eco,cell_area_um2,675550
shorebird_prach_eco,core_area_um2,1.20777e+06
shorebird_prach_eco,die_area_um2,9.3891e+06
shorebird_prach_eco,excepted_endpoints,668
shorebird_prach_eco,exceptions,6
shorebird_prach_eco,hold_slack_ns,0.120449
shorebird_prach_eco,max_delays_ns,46.51
shorebird_prach_eco,period_ns,6.51
shorebird_prach_eco,power_mw,433.381
shorebird_prach_eco,setup_slack_ns,0.237646
shorebird_prach_eco,synth_cells,19994
shorebird_prach_eco,timed_endpoints,28368
shorebird_prach_eco,wire_length_um,2.56357e+06
shorebird_prach_eco2,bench_cycles,21032
shorebird_prach_eco2,bench_early_end_next_latency_4root_cycles,1675
shorebird_prach_eco2,bench_occasion_cycles,1283
shorebird_prach_eco2,bench_pass_cycles,1023
shorebird_prach_eco2,bench_paused_report_latency_4root_cycles,2280
shorebird_prach_eco2,bench_paused_report_latency_4root_marker_cycles,3440
shorebird_prach_eco2,bench_paused_report_latency_8root_cycles,3658
shorebird_prach_eco2,bench_paused_report_latency_8root_marker_cycles,5062
shorebird_prach_eco2,bench_report_latency_cycles,1640
shorebird_prach_eco2,bench_short_occasion_hold_4root_cycles,1028
shorebird_prach_eco2,bench_short_occasion_hold_8root_cycles,3080
shorebird_prach_eco2,cell_area_um2,688318
shorebird_prach_eco2,core_area_um2,1.20777e+06
shorebird_prach_eco2,die_area_um2,9.3891e+06
shorebird_prach_eco2,excepted_endpoints,668
shorebird_prach_eco2,exceptions,6
shorebird_prach_eco2,hold_slack_ns,0.090737
shorebird_prach_eco2,max_delays_ns,46.51
shorebird_prach_eco2,period_ns,6.51
shorebird_prach_eco2,power_mw,433.709
shorebird_prach_eco2,setup_slack_ns,0.178864
shorebird_prach_eco2,synth_cells,20228
shorebird_prach_eco2,timed_endpoints,28598
shorebird_prach_eco2,wire_length_um,2.67177e+06
shorebird_prach_v2,bench_cycles,21032
shorebird_prach_v2,bench_early_end_next_latency_4root_cycles,1675
shorebird_prach_v2,bench_occasion_cycles,1283
shorebird_prach_v2,bench_pass_cycles,1023
shorebird_prach_v2,bench_paused_report_latency_4root_cycles,2280
shorebird_prach_v2,bench_paused_report_latency_4root_marker_cycles,3440
shorebird_prach_v2,bench_paused_report_latency_8root_cycles,3658
shorebird_prach_v2,bench_paused_report_latency_8root_marker_cycles,5062
shorebird_prach_v2,bench_report_latency_cycles,1640
shorebird_prach_v2,bench_short_occasion_hold_4root_cycles,1028
shorebird_prach_v2,bench_short_occasion_hold_8root_cycles,3080
shorebird_prach_v2,cell_area_um2,653416
shorebird_prach_v2,core_area_um2,1.18386e+06
shorebird_prach_v2,die_area_um2,9.29812e+06
shorebird_prach_v2,excepted_endpoints,668
shorebird_prach_v2,exceptions,6
shorebird_prach_v2,hold_slack_ns,0.079282
shorebird_prach_v2,max_delays_ns,46.51
shorebird_prach_v2,period_ns,6.51
shorebird_prach_v2,power_mw,332.167
shorebird_prach_v2,setup_slack_ns,0.199603
shorebird_prach_v2,synth_cells,20228
shorebird_prach_v2,timed_endpoints,28598
shorebird_prach_v2,wire_length_um,2.48828e+06
shorebird_prach_v3,bench_cycles,21032
shorebird_prach_v3,bench_early_end_next_latency_4root_cycles,1675
shorebird_prach_v3,bench_occasion_cycles,1283
shorebird_prach_v3,bench_pass_cycles,1023
shorebird_prach_v3,bench_paused_report_latency_4root_cycles,2280
shorebird_prach_v3,bench_paused_report_latency_4root_marker_cycles,3440
shorebird_prach_v3,bench_paused_report_latency_8root_cycles,3658
shorebird_prach_v3,bench_paused_report_latency_8root_marker_cycles,5062
shorebird_prach_v3,bench_report_latency_cycles,1640
shorebird_prach_v3,bench_short_occasion_hold_4root_cycles,1028
shorebird_prach_v3,bench_short_occasion_hold_8root_cycles,3080
shorebird_prach_v3,cell_area_um2,640621
shorebird_prach_v3,core_area_um2,1.16876e+06
shorebird_prach_v3,die_area_um2,8.3368e+06
shorebird_prach_v3,excepted_endpoints,668
shorebird_prach_v3,exceptions,6
shorebird_prach_v3,hold_slack_ns,0.100168
shorebird_prach_v3,max_delays_ns,46.51
shorebird_prach_v3,period_ns,6.51
shorebird_prach_v3,power_mw,312.163
shorebird_prach_v3,setup_slack_ns,0.174968
shorebird_prach_v3,synth_cells,20234
shorebird_prach_v3,timed_endpoints,28598
shorebird_prach_v3,wire_length_um,2.42644e+06
shorebird_prach_v31,bench_cycles,21032
shorebird_prach_v31,bench_early_end_next_latency_4root_cycles,1675
shorebird_prach_v31,bench_occasion_cycles,1283
shorebird_prach_v31,bench_pass_cycles,1023
shorebird_prach_v31,bench_paused_report_latency_4root_cycles,2280
shorebird_prach_v31,bench_paused_report_latency_4root_marker_cycles,3440
shorebird_prach_v31,bench_paused_report_latency_8root_cycles,3658
shorebird_prach_v31,bench_paused_report_latency_8root_marker_cycles,5062
shorebird_prach_v31,bench_report_latency_cycles,1640
shorebird_prach_v31,bench_short_occasion_hold_4root_cycles,1028
shorebird_prach_v31,bench_short_occasion_hold_8root_cycles,3080
shorebird_prach_v31,cell_area_um2,641537
shorebird_prach_v31,core_area_um2,1.16876e+06
shorebird_prach_v31,die_area_um2,8.3368e+06
shorebird_prach_v31,excepted_endpoints,668
shorebird_prach_v31,exceptions,6
shorebird_prach_v31,hold_slack_ns,0.099069
shorebird_prach_v31,max_delays_ns,46.51
shorebird_prach_v31,period_ns,6.51
shorebird_prach_v31,power_mw,312.854
shorebird_prach_v31,setup_slack_ns,0.226827
shorebird_prach_v31,synth_cells,20246
shorebird_prach_v31,timed_endpoints,28618
shorebird_prach_v31,wire_length_um,2.38075e+06
