name,figure,value
adair_xtc,bench_cycles,8528
adair_xtc,bench_latency_cycles,10
adair_xtc,bench_symbols_per_lane_cycle,8
adair_xtc,bench_workload_from_ns,2827
adair_xtc,bench_workload_to_ns,8006
adair_xtc,cell_area_um2,3062.91
adair_xtc,core_area_um2,80065.4
adair_xtc,die_area_um2,81478.2
adair_xtc,excepted_endpoints,0
adair_xtc,exceptions,1
adair_xtc,hold_slack_ns,0.014402
adair_xtc,period_ns,0.941
adair_xtc,power_mw,156.978
adair_xtc,setup_slack_ns,0.166791
adair_xtc,synth_cells,9645
adair_xtc,timed_endpoints,24832
adair_xtc,wire_length_um,453497
adair_xtc_1200,bench_cycles,8528
adair_xtc_1200,bench_latency_cycles,10
adair_xtc_1200,bench_symbols_per_lane_cycle,8
adair_xtc_1200,bench_workload_from_ns,2502
adair_xtc_1200,bench_workload_to_ns,7087
adair_xtc_1200,cell_area_um2,3062.91
adair_xtc_1200,core_area_um2,80065.4
adair_xtc_1200,die_area_um2,81478.2
adair_xtc_1200,excepted_endpoints,0
adair_xtc_1200,exceptions,1
adair_xtc_1200,hold_slack_ns,0.014402
adair_xtc_1200,period_ns,0.833
adair_xtc_1200,power_mw,177.347
adair_xtc_1200,setup_slack_ns,0.101791
adair_xtc_1200,synth_cells,9645
adair_xtc_1200,timed_endpoints,24832
adair_xtc_1200,wire_length_um,453497
adair_xtc_eco2,bench_cycles,8528
adair_xtc_eco2,bench_latency_cycles,10
adair_xtc_eco2,bench_symbols_per_lane_cycle,8
adair_xtc_eco2,bench_workload_from_ns,2827
adair_xtc_eco2,bench_workload_to_ns,8006
adair_xtc_eco2,cell_area_um2,3062.91
adair_xtc_eco2,core_area_um2,80065.4
adair_xtc_eco2,die_area_um2,81478.2
adair_xtc_eco2,excepted_endpoints,0
adair_xtc_eco2,exceptions,1
adair_xtc_eco2,hold_slack_ns,0.014402
adair_xtc_eco2,period_ns,0.941
adair_xtc_eco2,power_mw,156.979
adair_xtc_eco2,setup_slack_ns,0.166045
adair_xtc_eco2,synth_cells,9687
adair_xtc_eco2,timed_endpoints,24837
adair_xtc_eco2,wire_length_um,453632
adair_xtc_eco2_1200,bench_cycles,8528
adair_xtc_eco2_1200,bench_latency_cycles,10
adair_xtc_eco2_1200,bench_symbols_per_lane_cycle,8
adair_xtc_eco2_1200,bench_workload_from_ns,2502
adair_xtc_eco2_1200,bench_workload_to_ns,7087
adair_xtc_eco2_1200,cell_area_um2,3062.91
adair_xtc_eco2_1200,core_area_um2,80065.4
adair_xtc_eco2_1200,die_area_um2,81478.2
adair_xtc_eco2_1200,excepted_endpoints,0
adair_xtc_eco2_1200,exceptions,1
adair_xtc_eco2_1200,hold_slack_ns,0.014402
adair_xtc_eco2_1200,period_ns,0.833
adair_xtc_eco2_1200,power_mw,177.347
adair_xtc_eco2_1200,setup_slack_ns,0.071029
adair_xtc_eco2_1200,synth_cells,9687
adair_xtc_eco2_1200,timed_endpoints,24837
adair_xtc_eco2_1200,wire_length_um,453632
xtc_tile,bench_cycles,8528
xtc_tile,bench_latency_cycles,10
xtc_tile,bench_symbols_per_lane_cycle,8
xtc_tile,bench_workload_from_ns,2827
xtc_tile,bench_workload_to_ns,8006
xtc_tile,cell_area_um2,2950.7
xtc_tile,core_area_um2,4830.06
xtc_tile,die_area_um2,5168.09
xtc_tile,excepted_endpoints,0
xtc_tile,exceptions,1
xtc_tile,hold_slack_ns,0.009985
xtc_tile,period_ns,0.941
xtc_tile,power_mw,6.87111
xtc_tile,setup_slack_ns,0.136122
xtc_tile,synth_cells,17646
xtc_tile,timed_endpoints,15910
xtc_tile,wire_length_um,106606
xtc_tile_1200,bench_cycles,8528
xtc_tile_1200,bench_latency_cycles,10
xtc_tile_1200,bench_symbols_per_lane_cycle,8
xtc_tile_1200,bench_workload_from_ns,2502
xtc_tile_1200,bench_workload_to_ns,7087
xtc_tile_1200,cell_area_um2,2950.7
xtc_tile_1200,core_area_um2,4830.06
xtc_tile_1200,die_area_um2,5168.09
xtc_tile_1200,excepted_endpoints,0
xtc_tile_1200,exceptions,1
xtc_tile_1200,hold_slack_ns,0.009985
xtc_tile_1200,period_ns,0.833
xtc_tile_1200,power_mw,7.75867
xtc_tile_1200,setup_slack_ns,0.030065
xtc_tile_1200,synth_cells,17646
xtc_tile_1200,timed_endpoints,15910
xtc_tile_1200,wire_length_um,106606
