name,figure,value
dpd,bench_latency_cycles,11
dpd,bench_power_from_ns,8797
dpd,bench_power_to_ns,10825
dpd,bench_samples_per_cycle,8
dpd,cell_area_um2,7187.43
dpd,core_area_um2,20211.9
dpd,die_area_um2,20879.1
dpd,excepted_endpoints,644
dpd,exceptions,21
dpd,hold_slack_ns,0.012012
dpd,latency_spread_cycles,0
dpd,max_delays_ns,5.7163
dpd,period_ns,0.6757
dpd,power_mw,160.15
dpd,setup_slack_ns,0.019092
dpd,synth_cells,39963
dpd,timed_endpoints,44855
dpd,wire_length_um,280272
dpd_1600,bench_clip_event_hclk_cycles,4
dpd_1600,bench_latency_cycles,11
dpd_1600,bench_power_from_ns,8004
dpd_1600,bench_power_to_ns,9882
dpd_1600,bench_samples_per_cycle,8
dpd_1600,cell_area_um2,7266.1
dpd_1600,core_area_um2,20211.9
dpd_1600,die_area_um2,20879.1
dpd_1600,excepted_endpoints,646
dpd_1600,exceptions,21
dpd_1600,hold_slack_ns,0.011789
dpd_1600,latency_spread_cycles,0
dpd_1600,max_delays_ns,5.4375
dpd_1600,period_ns,0.625
dpd_1600,power_mw,173.506
dpd_1600,setup_slack_ns,0.023319
dpd_1600,synth_cells,39556
dpd_1600,timed_endpoints,44950
dpd_1600,wire_length_um,282552
dpd_1600_eco2,bench_clip_direction_hclk_cycles,7
dpd_1600_eco2,bench_clip_event_hclk_cycles,4
dpd_1600_eco2,bench_latency_cycles,11
dpd_1600_eco2,bench_power_from_ns,8004
dpd_1600_eco2,bench_power_to_ns,9882
dpd_1600_eco2,bench_samples_per_cycle,8
dpd_1600_eco2,cell_area_um2,7266.1
dpd_1600_eco2,core_area_um2,20211.9
dpd_1600_eco2,die_area_um2,20879.1
dpd_1600_eco2,excepted_endpoints,650
dpd_1600_eco2,exceptions,21
dpd_1600_eco2,hold_slack_ns,0.010367
dpd_1600_eco2,latency_spread_cycles,0
dpd_1600_eco2,max_delays_ns,5.4375
dpd_1600_eco2,period_ns,0.625
dpd_1600_eco2,power_mw,173.54
dpd_1600_eco2,setup_slack_ns,0.011497
dpd_1600_eco2,synth_cells,39839
dpd_1600_eco2,timed_endpoints,45020
dpd_1600_eco2,wire_length_um,285074
dpd_4lane,bench_clip_direction_hclk_cycles,8
dpd_4lane,bench_clip_event_hclk_cycles,4
dpd_4lane,bench_latency_cycles,11
dpd_4lane,bench_power_from_ns,8797
dpd_4lane,bench_power_to_ns,10825
dpd_4lane,bench_samples_per_cycle,4
dpd_4lane,cell_area_um2,4583.35
dpd_4lane,core_area_um2,12305.8
dpd_4lane,die_area_um2,12827.4
dpd_4lane,excepted_endpoints,650
dpd_4lane,exceptions,21
dpd_4lane,hold_slack_ns,0.013517
dpd_4lane,latency_spread_cycles,0
dpd_4lane,max_delays_ns,5.7163
dpd_4lane,period_ns,0.6757
dpd_4lane,power_mw,85.875
dpd_4lane,setup_slack_ns,0.023878
dpd_4lane,synth_cells,24958
dpd_4lane,timed_endpoints,28681
dpd_4lane,wire_length_um,165625
dpd_eco1,bench_clip_event_hclk_cycles,4
dpd_eco1,bench_latency_cycles,11
dpd_eco1,bench_power_from_ns,8797
dpd_eco1,bench_power_to_ns,10825
dpd_eco1,bench_samples_per_cycle,8
dpd_eco1,cell_area_um2,7198.6
dpd_eco1,core_area_um2,20211.9
dpd_eco1,die_area_um2,20879.1
dpd_eco1,excepted_endpoints,646
dpd_eco1,exceptions,21
dpd_eco1,hold_slack_ns,0.010464
dpd_eco1,latency_spread_cycles,0
dpd_eco1,max_delays_ns,5.7163
dpd_eco1,period_ns,0.6757
dpd_eco1,power_mw,160.19
dpd_eco1,setup_slack_ns,0.012625
dpd_eco1,synth_cells,40086
dpd_eco1,timed_endpoints,44950
dpd_eco1,wire_length_um,281608
dpd_lp,bench_clip_event_hclk_cycles,4
dpd_lp,bench_latency_cycles,11
dpd_lp,bench_power_from_ns,8797
dpd_lp,bench_power_to_ns,10825
dpd_lp,bench_samples_per_cycle,8
dpd_lp,cell_area_um2,7240.56
dpd_lp,core_area_um2,20211.9
dpd_lp,die_area_um2,20879.1
dpd_lp,excepted_endpoints,646
dpd_lp,exceptions,21
dpd_lp,hold_slack_ns,0.01147
dpd_lp,latency_spread_cycles,0
dpd_lp,max_delays_ns,5.7163
dpd_lp,period_ns,0.6757
dpd_lp,power_mw,106.155
dpd_lp,setup_slack_ns,0.016551
dpd_lp,synth_cells,39429
dpd_lp,timed_endpoints,45077
dpd_lp,wire_length_um,290727
dpd_lp2,bench_clip_event_hclk_cycles,4
dpd_lp2,bench_latency_cycles,11
dpd_lp2,bench_power_from_ns,8797
dpd_lp2,bench_power_to_ns,10825
dpd_lp2,bench_samples_per_cycle,8
dpd_lp2,cell_area_um2,7209.72
dpd_lp2,core_area_um2,20211.9
dpd_lp2,die_area_um2,20879.1
dpd_lp2,excepted_endpoints,646
dpd_lp2,exceptions,21
dpd_lp2,hold_slack_ns,0.005625
dpd_lp2,latency_spread_cycles,0
dpd_lp2,max_delays_ns,5.7163
dpd_lp2,period_ns,0.6757
dpd_lp2,power_mw,176.132
dpd_lp2,setup_slack_ns,0.022397
dpd_lp2,synth_cells,39159
dpd_lp2,timed_endpoints,45555
dpd_lp2,wire_length_um,298945
dpd_parity,bench_clip_event_hclk_cycles,4
dpd_parity,bench_latency_cycles,11
dpd_parity,bench_power_from_ns,8797
dpd_parity,bench_power_to_ns,10825
dpd_parity,bench_samples_per_cycle,8
dpd_parity,cell_area_um2,7566.83
dpd_parity,core_area_um2,21159.6
dpd_parity,die_area_um2,21842.3
dpd_parity,excepted_endpoints,682
dpd_parity,exceptions,21
dpd_parity,hold_slack_ns,0.009881
dpd_parity,latency_spread_cycles,0
dpd_parity,max_delays_ns,5.7163
dpd_parity,period_ns,0.6757
dpd_parity,power_mw,181.086
dpd_parity,setup_slack_ns,0.014044
dpd_parity,synth_cells,40548
dpd_parity,timed_endpoints,47792
dpd_parity,wire_length_um,314202
