name,figure,value
dpd,bench_latency_cycles,11
dpd,bench_power_from_ns,8795
dpd,bench_power_to_ns,10823
dpd,bench_samples_per_cycle,8
dpd,cell_area_um2,7200.76
dpd,core_area_um2,23896
dpd,die_area_um2,24621
dpd,excepted_endpoints,644
dpd,exceptions,21
dpd,hold_slack_ns,0.008657
dpd,latency_spread_cycles,0
dpd,max_delays_ns,5.7163
dpd,period_ns,0.6757
dpd,power_mw,159.829
dpd,setup_slack_ns,0.024468
dpd,synth_cells,39924
dpd,timed_endpoints,44839
dpd,wire_length_um,283547
