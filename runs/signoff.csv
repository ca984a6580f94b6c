name,figure,value
rdh,bench_cycles,3028
rdh,bench_full_end_ns,750.5
rdh,bench_full_start_ns,149.5
rdh,bench_idle_end_ns,2931.5
rdh,bench_idle_start_ns,2330.5
rdh,bench_latency_cycles,9
rdh,bench_quarter_end_ns,1477.5
rdh,bench_quarter_start_ns,876.5
rdh,bench_random_spread_flits_per_cycle,1.66
rdh,bench_same_tag_flits_per_cycle,16
rdh,bench_spread_aligned_flits_per_cycle,3.65
rdh,bench_spread_flits_per_cycle,4
rdh,bench_spread_quarter_end_ns,2204.5
rdh,bench_spread_quarter_start_ns,1603.5
rdh,cell_area_um2,16882.6
rdh,core_area_um2,35324.1
rdh,die_area_um2,36966.6
rdh,excepted_endpoints,236
rdh,exceptions,14
rdh,hold_slack_ns,0.005288
rdh,max_delays_ns,11
rdh,period_ns,1
rdh,power_mw,40.4803
rdh,setup_slack_ns,0.005534
rdh,synth_cells,98861
rdh,timed_endpoints,85418
rdh,wire_length_um,773234
