name,figure,value
spc,bench_lookup_latency_cycles,5
spc,bench_lookups_per_cycle,3
spc,bench_walker_writes_per_cycle,1
spc,cell_area_um2,5775.49
spc,core_area_um2,21786.5
spc,die_area_um2,23128.3
spc,excepted_endpoints,3502
spc,exceptions,10
spc,hold_slack_ns,0.008394
spc,max_delays_ns,1.111
spc,period_ns,1.111
spc,power_mw,60.3783
spc,setup_slack_ns,0.019414
spc,synth_cells,42582
spc,timed_endpoints,24984
spc,wire_length_um,349980
spc_b,bench_lookup_latency_cycles,5
spc_b,bench_lookups_per_cycle,3
spc_b,bench_walker_writes_per_cycle,1
spc_b,cell_area_um2,5780.72
spc_b,core_area_um2,21786.5
spc_b,die_area_um2,23128.3
spc_b,excepted_endpoints,3510
spc_b,exceptions,10
spc_b,hold_slack_ns,0.008346
spc_b,max_delays_ns,1.111
spc_b,period_ns,1.111
spc_b,power_mw,60.3888
spc_b,setup_slack_ns,0.019017
spc_b,synth_cells,42396
spc_b,timed_endpoints,24992
spc_b,wire_length_um,350355
spc_compact,bench_lookup_latency_cycles,5
spc_compact,bench_lookups_per_cycle,3
spc_compact,bench_walker_writes_per_cycle,1
spc_compact,cell_area_um2,5799.52
spc_compact,core_area_um2,17827.7
spc_compact,die_area_um2,19043.6
spc_compact,excepted_endpoints,3502
spc_compact,exceptions,10
spc_compact,hold_slack_ns,0.007004
spc_compact,max_delays_ns,1.111
spc_compact,period_ns,1.111
spc_compact,power_mw,60.48
spc_compact,setup_slack_ns,0.012978
spc_compact,synth_cells,42582
spc_compact,timed_endpoints,24984
spc_compact,wire_length_um,364140
spc_compact_b,bench_lookup_latency_cycles,5
spc_compact_b,bench_lookups_per_cycle,3
spc_compact_b,bench_walker_writes_per_cycle,1
spc_compact_b,cell_area_um2,5805.3
spc_compact_b,core_area_um2,17827.7
spc_compact_b,die_area_um2,19043.6
spc_compact_b,excepted_endpoints,3510
spc_compact_b,exceptions,10
spc_compact_b,hold_slack_ns,0.006365
spc_compact_b,max_delays_ns,1.111
spc_compact_b,period_ns,1.111
spc_compact_b,power_mw,60.4944
spc_compact_b,setup_slack_ns,0.011521
spc_compact_b,synth_cells,42396
spc_compact_b,timed_endpoints,24992
spc_compact_b,wire_length_um,364586
spc_fast,bench_lookup_latency_cycles,5
spc_fast,bench_lookups_per_cycle,3
spc_fast,bench_walker_writes_per_cycle,1
spc_fast,cell_area_um2,5789
spc_fast,core_area_um2,21786.5
spc_fast,die_area_um2,23128.3
spc_fast,excepted_endpoints,3502
spc_fast,exceptions,10
spc_fast,hold_slack_ns,0.007969
spc_fast,max_delays_ns,2.111
spc_fast,period_ns,1
spc_fast,power_mw,66.7814
spc_fast,setup_slack_ns,0.022456
spc_fast,synth_cells,42582
spc_fast,timed_endpoints,24984
spc_fast,wire_length_um,351903
spc_fast_b,bench_lookup_latency_cycles,5
spc_fast_b,bench_lookups_per_cycle,3
spc_fast_b,bench_walker_writes_per_cycle,1
spc_fast_b,cell_area_um2,5792.53
spc_fast_b,core_area_um2,21786.5
spc_fast_b,die_area_um2,23128.3
spc_fast_b,excepted_endpoints,3510
spc_fast_b,exceptions,10
spc_fast_b,hold_slack_ns,0.007715
spc_fast_b,max_delays_ns,2.111
spc_fast_b,period_ns,1
spc_fast_b,power_mw,66.7928
spc_fast_b,setup_slack_ns,0.014302
spc_fast_b,synth_cells,42396
spc_fast_b,timed_endpoints,24992
spc_fast_b,wire_length_um,352300
