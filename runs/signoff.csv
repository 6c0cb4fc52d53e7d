name,figure,value
melitaea,bench_cycles,1.48177e+06
melitaea,bench_sample_interval_cycles,28
melitaea,bench_sample_latency_cycles,1
melitaea,bench_tap_effect_symbols,2
melitaea,cell_area_um2,913149
melitaea,core_area_um2,3.01739e+06
melitaea,die_area_um2,3.09832e+06
melitaea,excepted_endpoints,14072
melitaea,exceptions,24
melitaea,hold_slack_ns,0.057904
melitaea,max_delays_ns,8.51
melitaea,period_ns,8.51
melitaea,power_mw,45.336
melitaea,setup_slack_ns,0.098042
melitaea,synth_cells,40448
melitaea,timed_endpoints,51428
melitaea,wire_length_um,2.57379e+06
melitaea-125,bench_cycles,1.48177e+06
melitaea-125,bench_sample_interval_cycles,28
melitaea-125,bench_sample_latency_cycles,1
melitaea-125,bench_tap_effect_symbols,2
melitaea-125,cell_area_um2,856502
melitaea-125,core_area_um2,3.01739e+06
melitaea-125,die_area_um2,3.09832e+06
melitaea-125,excepted_endpoints,14186
melitaea-125,exceptions,24
melitaea-125,hold_slack_ns,0.030531
melitaea-125,max_delays_ns,8
melitaea-125,period_ns,8
melitaea-125,power_mw,48.1763
melitaea-125,setup_slack_ns,0.050949
melitaea-125,synth_cells,34535
melitaea-125,timed_endpoints,51836
melitaea-125,wire_length_um,2.44254e+06
melitaea-clip,bench_cycles,1.48177e+06
melitaea-clip,bench_sample_interval_cycles,28
melitaea-clip,bench_sample_latency_cycles,1
melitaea-clip,bench_tap_effect_symbols,2
melitaea-clip,cell_area_um2,915595
melitaea-clip,core_area_um2,3.01739e+06
melitaea-clip,die_area_um2,3.09832e+06
melitaea-clip,excepted_endpoints,14084
melitaea-clip,exceptions,24
melitaea-clip,hold_slack_ns,0.035274
melitaea-clip,max_delays_ns,8.51
melitaea-clip,period_ns,8.51
melitaea-clip,power_mw,45.3712
melitaea-clip,setup_slack_ns,0.050272
melitaea-clip,synth_cells,40811
melitaea-clip,timed_endpoints,51450
melitaea-clip,wire_length_um,2.60715e+06
melitaea-compact,bench_cycles,1.48177e+06
melitaea-compact,bench_sample_interval_cycles,28
melitaea-compact,bench_sample_latency_cycles,1
melitaea-compact,bench_tap_effect_symbols,2
melitaea-compact,cell_area_um2,907684
melitaea-compact,core_area_um2,2.40737e+06
melitaea-compact,die_area_um2,2.47993e+06
melitaea-compact,excepted_endpoints,13992
melitaea-compact,exceptions,24
melitaea-compact,hold_slack_ns,0.055249
melitaea-compact,max_delays_ns,8
melitaea-compact,period_ns,8
melitaea-compact,power_mw,51.94
melitaea-compact,setup_slack_ns,0.017572
melitaea-compact,synth_cells,35306
melitaea-compact,timed_endpoints,52672
melitaea-compact,wire_length_um,2.54222e+06
