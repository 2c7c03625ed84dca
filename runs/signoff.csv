name,figure,value
clu,bench_full_load_end_ns,14079.5
clu,bench_full_load_start_ns,879.475
clu,bench_idle_end_ns,5949.38
clu,bench_idle_start_ns,949.375
clu,bench_latency_cycles,434
clu,bench_quarter_end_ns,14079.5
clu,bench_quarter_start_ns,879.475
clu,bench_region_interval_cycles,407
clu,cell_area_um2,12621.7
clu,core_area_um2,26186.6
clu,die_area_um2,26932.6
clu,excepted_endpoints,248
clu,exceptions,10
clu,hold_slack_ns,0.004132
clu,max_delays_ns,1.25
clu,period_ns,1.25
clu,power_mw,61.6117
clu,setup_slack_ns,0.099497
clu,synth_cells,79965
clu,timed_endpoints,50832
clu,wire_length_um,512765
