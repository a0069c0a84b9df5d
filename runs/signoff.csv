name,figure,value
mirid_rsc,bench_closes_512_beats_per_kcycle,943
mirid_rsc,bench_closes_beats_per_kcycle,913
mirid_rsc,bench_closes_psh2_beats_per_kcycle,750
mirid_rsc,bench_closes_psh4_beats_per_kcycle,857
mirid_rsc,bench_closes_psh8_beats_per_kcycle,923
mirid_rsc,bench_line_rate_backlog_frames,1
mirid_rsc,bench_rx_beats_per_kcycle,1000
mirid_rsc,bench_single_flow_beats_per_kcycle,997
mirid_rsc,cell_area_um2,12302.4
mirid_rsc,core_area_um2,74087.9
mirid_rsc,die_area_um2,76424.9
mirid_rsc,excepted_endpoints,2118
mirid_rsc,exceptions,22
mirid_rsc,hold_slack_ns,0.004455
mirid_rsc,max_delays_ns,18
mirid_rsc,period_ns,1
mirid_rsc,power_mw,435.732
mirid_rsc,setup_slack_ns,0.034668
mirid_rsc,synth_cells,46945
mirid_rsc,timed_endpoints,121535
mirid_rsc,wire_length_um,823790
rsc_lane,bench_cycles,12063
rsc_lane,bench_lane_aging_closes,934
rsc_lane,bench_lane_aging_late_max_cycles,129
rsc_lane,bench_lane_aging_race_appended,244
rsc_lane,bench_lane_aging_race_reopened,441
rsc_lane,bench_lane_bist_cycles,1285
rsc_lane,bench_lane_records_held,7
rsc_lane,bench_lane_records_per_kcycle,500
rsc_lane,bench_lane_records_per_kcycle_late_credit,500
rsc_lane,bench_lane_verdict_latency_cycles,5
rsc_lane,cell_area_um2,2465.8
rsc_lane,core_area_um2,8907.18
rsc_lane,die_area_um2,9041.06
rsc_lane,excepted_endpoints,0
rsc_lane,exceptions,6
rsc_lane,hold_slack_ns,0.010228
rsc_lane,period_ns,1
rsc_lane,power_mw,83.7663
rsc_lane,setup_slack_ns,0.098739
rsc_lane,synth_cells,11288
rsc_lane,timed_endpoints,27834
rsc_lane,wire_length_um,186924
