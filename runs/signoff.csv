name,figure,value
adair_xtc,bench_cycles,8528
adair_xtc,bench_latency_cycles,10
adair_xtc,bench_symbols_per_lane_cycle,8
adair_xtc,bench_workload_from_ns,2827
adair_xtc,bench_workload_to_ns,8006
adair_xtc,cell_area_um2,2873.62
adair_xtc,core_area_um2,80065.4
adair_xtc,die_area_um2,81478.2
adair_xtc,excepted_endpoints,0
adair_xtc,exceptions,1
adair_xtc,hold_slack_ns,0.00981
adair_xtc,own_power_mw,19.5031
adair_xtc,period_ns,0.941
adair_xtc,power_mw,157.293
adair_xtc,setup_slack_ns,0.139585
adair_xtc,synth_cells,9687
adair_xtc,timed_endpoints,24837
adair_xtc,wire_length_um,455741
adair_xtc_1200,bench_cycles,8528
adair_xtc_1200,bench_latency_cycles,10
adair_xtc_1200,bench_symbols_per_lane_cycle,8
adair_xtc_1200,bench_workload_from_ns,2502
adair_xtc_1200,bench_workload_to_ns,7087
adair_xtc_1200,cell_area_um2,2873.62
adair_xtc_1200,core_area_um2,80065.4
adair_xtc_1200,die_area_um2,81478.2
adair_xtc_1200,excepted_endpoints,0
adair_xtc_1200,exceptions,1
adair_xtc_1200,hold_slack_ns,0.00981
adair_xtc_1200,own_power_mw,22.0303
adair_xtc_1200,period_ns,0.833
adair_xtc_1200,power_mw,177.689
adair_xtc_1200,setup_slack_ns,0.074585
adair_xtc_1200,synth_cells,9687
adair_xtc_1200,timed_endpoints,24837
adair_xtc_1200,wire_length_um,455741
xtc_tile,bench_cycles,8528
xtc_tile,bench_latency_cycles,10
xtc_tile,bench_symbols_per_lane_cycle,8
xtc_tile,bench_workload_from_ns,2827
xtc_tile,bench_workload_to_ns,8006
xtc_tile,cell_area_um2,2749.8
xtc_tile,core_area_um2,4641.57
xtc_tile,die_area_um2,4970.26
xtc_tile,excepted_endpoints,0
xtc_tile,exceptions,1
xtc_tile,hold_slack_ns,0.008639
xtc_tile,period_ns,0.941
xtc_tile,power_mw,6.87199
xtc_tile,setup_slack_ns,0.12107
xtc_tile,synth_cells,17003
xtc_tile,timed_endpoints,12847
xtc_tile,wire_length_um,109121
xtc_tile_1200,bench_cycles,8528
xtc_tile_1200,bench_latency_cycles,10
xtc_tile_1200,bench_symbols_per_lane_cycle,8
xtc_tile_1200,bench_workload_from_ns,2502
xtc_tile_1200,bench_workload_to_ns,7087
xtc_tile_1200,cell_area_um2,2749.8
xtc_tile_1200,core_area_um2,4641.57
xtc_tile_1200,die_area_um2,4970.26
xtc_tile_1200,excepted_endpoints,0
xtc_tile_1200,exceptions,1
xtc_tile_1200,hold_slack_ns,0.008639
xtc_tile_1200,period_ns,0.833
xtc_tile_1200,power_mw,7.75811
xtc_tile_1200,setup_slack_ns,0.026244
xtc_tile_1200,synth_cells,17003
xtc_tile_1200,timed_endpoints,12847
xtc_tile_1200,wire_length_um,109121
