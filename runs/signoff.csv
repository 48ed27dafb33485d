name,figure,value
l1pf,bench_latency_cycles,7
l1pf,bench_loads_per_cycle,2
l1pf,cell_area_um2,10320.4
l1pf,core_area_um2,25560.1
l1pf,die_area_um2,27043.6
l1pf,excepted_endpoints,360
l1pf,exceptions,8
l1pf,hold_slack_ns,0.011043
l1pf,max_delays_ns,1.111
l1pf,period_ns,1.111
l1pf,power_mw,91.9578
l1pf,setup_slack_ns,0.030106
l1pf,synth_cells,60299
l1pf,timed_endpoints,47748
l1pf,wire_length_um,548899
l1pf_final,bench_latency_cycles,7
l1pf_final,bench_loads_per_cycle,2
l1pf_final,cell_area_um2,11435.8
l1pf_final,core_area_um2,25560.1
l1pf_final,die_area_um2,27043.6
l1pf_final,excepted_endpoints,360
l1pf_final,exceptions,8
l1pf_final,hold_slack_ns,0.008216
l1pf_final,max_delays_ns,1.111
l1pf_final,period_ns,1.111
l1pf_final,power_mw,93.1004
l1pf_final,setup_slack_ns,0.02704
l1pf_final,synth_cells,70531
l1pf_final,timed_endpoints,51876
l1pf_final,wire_length_um,594707
l1pf_final_eco1,bench_latency_cycles,7
l1pf_final_eco1,bench_loads_per_cycle,2
l1pf_final_eco1,cell_area_um2,11440.5
l1pf_final_eco1,core_area_um2,25560.1
l1pf_final_eco1,die_area_um2,27043.6
l1pf_final_eco1,excepted_endpoints,360
l1pf_final_eco1,exceptions,8
l1pf_final_eco1,hold_slack_ns,0.008247
l1pf_final_eco1,max_delays_ns,1.111
l1pf_final_eco1,period_ns,1.111
l1pf_final_eco1,power_mw,93.1766
l1pf_final_eco1,setup_slack_ns,0.027039
l1pf_final_eco1,synth_cells,69676
l1pf_final_eco1,timed_endpoints,51876
l1pf_final_eco1,wire_length_um,595649
