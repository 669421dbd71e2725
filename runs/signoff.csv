name,figure,value
rdo_top,bench_cu_interval_cycles,771
rdo_top,bench_decision_latency_cycles,183
rdo_top,bench_mix_cu_interval_cycles,859
rdo_top,cell_area_um2,12462.8
rdo_top,core_area_um2,46050.1
rdo_top,die_area_um2,46050.1
rdo_top,excepted_endpoints,372
rdo_top,exceptions,14
rdo_top,hold_slack_ns,0.002773
rdo_top,max_delays_ns,1
rdo_top,period_ns,1
rdo_top,power_mw,80.1552
rdo_top,setup_slack_ns,0.049925
rdo_top,synth_cells,65432
rdo_top,timed_endpoints,70596
rdo_top,wire_length_um,753961
