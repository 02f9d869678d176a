name,figure,value
spc,bench_lookup_latency_cycles,5
spc,bench_lookups_per_cycle,3
spc,bench_walker_writes_per_cycle,1
spc,cell_area_um2,6078.4
spc,core_area_um2,21786.5
spc,die_area_um2,23128.3
spc,excepted_endpoints,3502
spc,exceptions,10
spc,hold_slack_ns,0.007844
spc,max_delays_ns,1.111
spc,period_ns,1.111
spc,power_mw,60.3991
spc,setup_slack_ns,0.024192
spc,synth_cells,42582
spc,timed_endpoints,24984
spc,wire_length_um,338245
