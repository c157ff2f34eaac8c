name,figure,value
shispare_la,bench_cycles_per_flit,8
shispare_la,bench_power_on_writes_lost,0
shispare_la,bench_reset_pair_rate_writes_lost,0
shispare_la,cell_area_um2,11547.8
shispare_la,core_area_um2,44547.6
shispare_la,die_area_um2,46440.4
shispare_la,excepted_endpoints,1652
shispare_la,exceptions,27
shispare_la,hold_slack_ns,0.004262
shispare_la,max_delays_ns,0.8889
shispare_la,period_ns,0.8889
shispare_la,power_mw,111.743
shispare_la,setup_slack_ns,0.049366
shispare_la,synth_cells,50190
shispare_la,timed_endpoints,83968
shispare_la,wire_length_um,527146
