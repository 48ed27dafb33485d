name,figure,value
l1pf,bench_latency_cycles,7
l1pf,bench_loads_per_cycle,2
l1pf,cell_area_um2,10223.3
l1pf,core_area_um2,25560.1
l1pf,die_area_um2,27043.6
l1pf,excepted_endpoints,360
l1pf,exceptions,8
l1pf,hold_slack_ns,0.010297
l1pf,max_delays_ns,1.111
l1pf,period_ns,1.111
l1pf,power_mw,91.3147
l1pf,setup_slack_ns,0.038163
l1pf,synth_cells,59683
l1pf,timed_endpoints,46686
l1pf,wire_length_um,551451
