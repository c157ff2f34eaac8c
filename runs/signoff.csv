name,figure,value
shispare_la,bench_cycles_per_flit,8
shispare_la,cell_area_um2,11564.9
shispare_la,core_area_um2,44547.6
shispare_la,die_area_um2,46440.4
shispare_la,excepted_endpoints,1652
shispare_la,exceptions,27
shispare_la,hold_slack_ns,0.008213
shispare_la,max_delays_ns,0.8889
shispare_la,period_ns,0.8889
shispare_la,power_mw,110.96
shispare_la,setup_slack_ns,0.026096
shispare_la,synth_cells,50023
shispare_la,timed_endpoints,83637
shispare_la,wire_length_um,527906
