name,figure,value
dpd,bench_latency_cycles,11
dpd,bench_power_from_ns,8797
dpd,bench_power_to_ns,10825
dpd,bench_samples_per_cycle,8
dpd,cell_area_um2,7169.66
dpd,core_area_um2,20211.9
dpd,die_area_um2,20879.1
dpd,excepted_endpoints,644
dpd,exceptions,21
dpd,hold_slack_ns,0.013095
dpd,latency_spread_cycles,0
dpd,max_delays_ns,5.7163
dpd,period_ns,0.6757
dpd,power_mw,160.015
dpd,setup_slack_ns,0.026213
dpd,synth_cells,39955
dpd,timed_endpoints,44855
dpd,wire_length_um,274679
dpd_1600,bench_clip_event_hclk_cycles,4
dpd_1600,bench_latency_cycles,11
dpd_1600,bench_power_from_ns,8004
dpd_1600,bench_power_to_ns,9882
dpd_1600,bench_samples_per_cycle,8
dpd_1600,cell_area_um2,7290.58
dpd_1600,core_area_um2,20211.9
dpd_1600,die_area_um2,20879.1
dpd_1600,excepted_endpoints,646
dpd_1600,exceptions,21
dpd_1600,hold_slack_ns,0.009009
dpd_1600,latency_spread_cycles,0
dpd_1600,max_delays_ns,5.4375
dpd_1600,period_ns,0.625
dpd_1600,power_mw,173.144
dpd_1600,setup_slack_ns,0.021473
dpd_1600,synth_cells,39525
dpd_1600,timed_endpoints,44950
dpd_1600,wire_length_um,276521
dpd_1600_eco2,bench_clip_direction_hclk_cycles,7
dpd_1600_eco2,bench_clip_event_hclk_cycles,4
dpd_1600_eco2,bench_latency_cycles,11
dpd_1600_eco2,bench_power_from_ns,8004
dpd_1600_eco2,bench_power_to_ns,9882
dpd_1600_eco2,bench_samples_per_cycle,8
dpd_1600_eco2,cell_area_um2,7302.55
dpd_1600_eco2,core_area_um2,20211.9
dpd_1600_eco2,die_area_um2,20879.1
dpd_1600_eco2,excepted_endpoints,650
dpd_1600_eco2,exceptions,21
dpd_1600_eco2,hold_slack_ns,0.010589
dpd_1600_eco2,latency_spread_cycles,0
dpd_1600_eco2,max_delays_ns,5.4375
dpd_1600_eco2,period_ns,0.625
dpd_1600_eco2,power_mw,173.681
dpd_1600_eco2,setup_slack_ns,0.015285
dpd_1600_eco2,synth_cells,40039
dpd_1600_eco2,timed_endpoints,45020
dpd_1600_eco2,wire_length_um,285125
dpd_4lane,bench_clip_direction_hclk_cycles,8
dpd_4lane,bench_clip_event_hclk_cycles,4
dpd_4lane,bench_latency_cycles,11
dpd_4lane,bench_power_from_ns,8797
dpd_4lane,bench_power_to_ns,10825
dpd_4lane,bench_samples_per_cycle,4
dpd_4lane,cell_area_um2,4560.26
dpd_4lane,core_area_um2,12305.8
dpd_4lane,die_area_um2,12827.4
dpd_4lane,excepted_endpoints,650
dpd_4lane,exceptions,21
dpd_4lane,hold_slack_ns,0.007915
dpd_4lane,latency_spread_cycles,0
dpd_4lane,max_delays_ns,5.7163
dpd_4lane,period_ns,0.6757
dpd_4lane,power_mw,85.8319
dpd_4lane,setup_slack_ns,0.031682
dpd_4lane,synth_cells,24967
dpd_4lane,timed_endpoints,28681
dpd_4lane,wire_length_um,163205
dpd_eco1,bench_clip_event_hclk_cycles,4
dpd_eco1,bench_latency_cycles,11
dpd_eco1,bench_power_from_ns,8797
dpd_eco1,bench_power_to_ns,10825
dpd_eco1,bench_samples_per_cycle,8
dpd_eco1,cell_area_um2,7181.25
dpd_eco1,core_area_um2,20211.9
dpd_eco1,die_area_um2,20879.1
dpd_eco1,excepted_endpoints,646
dpd_eco1,exceptions,21
dpd_eco1,hold_slack_ns,0.008025
dpd_eco1,latency_spread_cycles,0
dpd_eco1,max_delays_ns,5.7163
dpd_eco1,period_ns,0.6757
dpd_eco1,power_mw,160.056
dpd_eco1,setup_slack_ns,0.005715
dpd_eco1,synth_cells,40077
dpd_eco1,timed_endpoints,44950
dpd_eco1,wire_length_um,275835
dpd_lp,bench_clip_event_hclk_cycles,4
dpd_lp,bench_latency_cycles,11
dpd_lp,bench_power_from_ns,8797
dpd_lp,bench_power_to_ns,10825
dpd_lp,bench_samples_per_cycle,8
dpd_lp,cell_area_um2,7247
dpd_lp,core_area_um2,20211.9
dpd_lp,die_area_um2,20879.1
dpd_lp,excepted_endpoints,646
dpd_lp,exceptions,21
dpd_lp,hold_slack_ns,0.009956
dpd_lp,latency_spread_cycles,0
dpd_lp,max_delays_ns,5.7163
dpd_lp,period_ns,0.6757
dpd_lp,power_mw,105.64
dpd_lp,setup_slack_ns,0.014787
dpd_lp,synth_cells,39321
dpd_lp,timed_endpoints,45082
dpd_lp,wire_length_um,289365
dpd_lp2,bench_clip_event_hclk_cycles,4
dpd_lp2,bench_latency_cycles,11
dpd_lp2,bench_power_from_ns,8797
dpd_lp2,bench_power_to_ns,10825
dpd_lp2,bench_samples_per_cycle,8
dpd_lp2,cell_area_um2,7242.94
dpd_lp2,core_area_um2,20211.9
dpd_lp2,die_area_um2,20879.1
dpd_lp2,excepted_endpoints,646
dpd_lp2,exceptions,21
dpd_lp2,hold_slack_ns,0.011002
dpd_lp2,latency_spread_cycles,0
dpd_lp2,max_delays_ns,5.7163
dpd_lp2,period_ns,0.6757
dpd_lp2,power_mw,176.142
dpd_lp2,setup_slack_ns,0.014102
dpd_lp2,synth_cells,39149
dpd_lp2,timed_endpoints,45560
dpd_lp2,wire_length_um,295292
dpd_parity,bench_clip_event_hclk_cycles,4
dpd_parity,bench_latency_cycles,11
dpd_parity,bench_power_from_ns,8797
dpd_parity,bench_power_to_ns,10825
dpd_parity,bench_samples_per_cycle,8
dpd_parity,cell_area_um2,7553.5
dpd_parity,core_area_um2,21159.6
dpd_parity,die_area_um2,21842.3
dpd_parity,excepted_endpoints,682
dpd_parity,exceptions,21
dpd_parity,hold_slack_ns,0.010166
dpd_parity,latency_spread_cycles,0
dpd_parity,max_delays_ns,5.7163
dpd_parity,period_ns,0.6757
dpd_parity,power_mw,180.982
dpd_parity,setup_slack_ns,0.019483
dpd_parity,synth_cells,40597
dpd_parity,timed_endpoints,47797
dpd_parity,wire_length_um,311675
