name,figure,value
l1pf,bench_latency_cycles,7
l1pf,bench_loads_per_cycle,2
l1pf,cell_area_um2,10242.1
l1pf,core_area_um2,25560.1
l1pf,die_area_um2,27043.6
l1pf,excepted_endpoints,360
l1pf,exceptions,8
l1pf,hold_slack_ns,0.010688
l1pf,max_delays_ns,1.111
l1pf,period_ns,1.111
l1pf,power_mw,92.1126
l1pf,setup_slack_ns,0.040679
l1pf,synth_cells,59832
l1pf,timed_endpoints,47728
l1pf,wire_length_um,535672
l1pf_final,bench_latency_cycles,7
l1pf_final,bench_loads_per_cycle,2
l1pf_final,cell_area_um2,11500.1
l1pf_final,core_area_um2,25560.1
l1pf_final,die_area_um2,27043.6
l1pf_final,excepted_endpoints,360
l1pf_final,exceptions,8
l1pf_final,hold_slack_ns,0.013233
l1pf_final,max_delays_ns,1.111
l1pf_final,period_ns,1.111
l1pf_final,power_mw,93.4799
l1pf_final,setup_slack_ns,0.029551
l1pf_final,synth_cells,69846
l1pf_final,timed_endpoints,51856
l1pf_final,wire_length_um,585265
l1pf_final_eco1,bench_latency_cycles,7
l1pf_final_eco1,bench_loads_per_cycle,2
l1pf_final_eco1,cell_area_um2,11514.2
l1pf_final_eco1,core_area_um2,25560.1
l1pf_final_eco1,die_area_um2,27043.6
l1pf_final_eco1,excepted_endpoints,360
l1pf_final_eco1,exceptions,8
l1pf_final_eco1,hold_slack_ns,0.013312
l1pf_final_eco1,max_delays_ns,1.111
l1pf_final_eco1,period_ns,1.111
l1pf_final_eco1,power_mw,93.554
l1pf_final_eco1,setup_slack_ns,0.029551
l1pf_final_eco1,synth_cells,69833
l1pf_final_eco1,timed_endpoints,51856
l1pf_final_eco1,wire_length_um,586472
