name,figure,value
dpd_lane,bench_lane_gsps,1.41004
dpd_lane,cell_area_um2,3406.15
dpd_lane,core_area_um2,6481.33
dpd_lane,die_area_um2,6732.46
dpd_lane,excepted_endpoints,0
dpd_lane,exceptions,6
dpd_lane,hold_slack_ns,0.003382
dpd_lane,period_ns,0.7092
dpd_lane,power_mw,57.5595
dpd_lane,setup_slack_ns,0.002562
dpd_lane,synth_cells,21853
dpd_lane,timed_endpoints,13184
dpd_lane,wire_length_um,101417
dpd_lane_rev2,bench_lane_gsps,1.41004
dpd_lane_rev2,cell_area_um2,3425.22
dpd_lane_rev2,core_area_um2,6481.33
dpd_lane_rev2,die_area_um2,6732.46
dpd_lane_rev2,excepted_endpoints,0
dpd_lane_rev2,exceptions,6
dpd_lane_rev2,hold_slack_ns,0.000355
dpd_lane_rev2,period_ns,0.7092
dpd_lane_rev2,power_mw,47.8543
dpd_lane_rev2,setup_slack_ns,0.003493
dpd_lane_rev2,standard_cell_power_mw,20.3561
dpd_lane_rev2,synth_cells,21961
dpd_lane_rev2,timed_endpoints,13196
dpd_lane_rev2,wire_length_um,100027
dpd_lane_rev3,bench_lane_gsps,1.50015
dpd_lane_rev3,cell_area_um2,3521.54
dpd_lane_rev3,core_area_um2,6481.33
dpd_lane_rev3,die_area_um2,6732.46
dpd_lane_rev3,excepted_endpoints,0
dpd_lane_rev3,exceptions,6
dpd_lane_rev3,hold_slack_ns,0.008705
dpd_lane_rev3,period_ns,0.6666
dpd_lane_rev3,power_mw,51.3781
dpd_lane_rev3,setup_slack_ns,0.005424
dpd_lane_rev3,standard_cell_power_mw,22.1377
dpd_lane_rev3,synth_cells,23729
dpd_lane_rev3,timed_endpoints,13208
dpd_lane_rev3,wire_length_um,101133
dpd_top,bench_lane_gsps,1.41004
dpd_top,bench_link_latency_cycles,15
dpd_top,cell_area_um2,7060.22
dpd_top,core_area_um2,147568
dpd_top,die_area_um2,149239
dpd_top,excepted_endpoints,1437
dpd_top,exceptions,21
dpd_top,hold_slack_ns,0.003986
dpd_top,max_delays_ns,13.2692
dpd_top,multicycles,3
dpd_top,period_ns,0.7092
dpd_top,power_mw,643.816
dpd_top,setup_slack_ns,0.021943
dpd_top,synth_cells,29808
dpd_top,timed_endpoints,39702
dpd_top,wire_length_um,1.17856e+06
dpd_top_eco1,bench_lane_gsps,1.41004
dpd_top_eco1,bench_link_latency_cycles,15
dpd_top_eco1,cell_area_um2,7084.12
dpd_top_eco1,core_area_um2,147568
dpd_top_eco1,die_area_um2,149239
dpd_top_eco1,excepted_endpoints,1437
dpd_top_eco1,exceptions,21
dpd_top_eco1,hold_slack_ns,0.003975
dpd_top_eco1,max_delays_ns,13.2692
dpd_top_eco1,multicycles,3
dpd_top_eco1,period_ns,0.7092
dpd_top_eco1,power_mw,643.848
dpd_top_eco1,setup_slack_ns,0.020448
dpd_top_eco1,synth_cells,30008
dpd_top_eco1,timed_endpoints,39774
dpd_top_eco1,wire_length_um,1.18064e+06
dpd_top_rev2,bench_lane_gsps,1.41004
dpd_top_rev2,bench_link_latency_cycles,15
dpd_top_rev2,cell_area_um2,6971.31
dpd_top_rev2,core_area_um2,147568
dpd_top_rev2,die_area_um2,149239
dpd_top_rev2,excepted_endpoints,1443
dpd_top_rev2,exceptions,21
dpd_top_rev2,hold_slack_ns,0.005181
dpd_top_rev2,max_delays_ns,13.2692
dpd_top_rev2,multicycles,3
dpd_top_rev2,period_ns,0.7092
dpd_top_rev2,power_mw,465.023
dpd_top_rev2,setup_slack_ns,0.018927
dpd_top_rev2,standard_cell_power_mw,20.8314
dpd_top_rev2,synth_cells,30155
dpd_top_rev2,timed_endpoints,40362
dpd_top_rev2,wire_length_um,1.17896e+06
dpd_top_rev3,bench_lane_gsps,1.50015
dpd_top_rev3,bench_link_latency_cycles,15
dpd_top_rev3,cell_area_um2,7297.45
dpd_top_rev3,core_area_um2,147568
dpd_top_rev3,die_area_um2,149239
dpd_top_rev3,excepted_endpoints,1445
dpd_top_rev3,exceptions,21
dpd_top_rev3,hold_slack_ns,0.005231
dpd_top_rev3,max_delays_ns,13.2266
dpd_top_rev3,multicycles,3
dpd_top_rev3,period_ns,0.6666
dpd_top_rev3,power_mw,500.216
dpd_top_rev3,setup_slack_ns,0.020752
dpd_top_rev3,standard_cell_power_mw,24.0487
dpd_top_rev3,synth_cells,30270
dpd_top_rev3,timed_endpoints,40660
dpd_top_rev3,wire_length_um,1.17908e+06
