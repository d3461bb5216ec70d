name,figure,value
xtc_tile,bench_cycles,8528
xtc_tile,bench_latency_cycles,10
xtc_tile,bench_symbols_per_lane_cycle,8
xtc_tile,bench_workload_from_ns,2827
xtc_tile,bench_workload_to_ns,8006
xtc_tile,cell_area_um2,2924.06
xtc_tile,core_area_um2,4830.06
xtc_tile,die_area_um2,5168.09
xtc_tile,excepted_endpoints,0
xtc_tile,exceptions,2
xtc_tile,hold_slack_ns,0.008758
xtc_tile,period_ns,0.941
xtc_tile,power_mw,6.74674
xtc_tile,setup_slack_ns,0.040082
xtc_tile,synth_cells,17646
xtc_tile,timed_endpoints,12754
xtc_tile,wire_length_um,105086
