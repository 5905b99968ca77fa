name,figure,value
tucana_desp,bench_handover_cycles,13
tucana_desp,bench_pass_cycles,2046
tucana_desp,bench_update_interval_cycles,1
tucana_desp,cell_area_um2,861878
tucana_desp,core_area_um2,2.859e+06
tucana_desp,die_area_um2,2.93313e+06
tucana_desp,excepted_endpoints,8
tucana_desp,exceptions,6
tucana_desp,hold_slack_ns,0.075571
tucana_desp,max_delays_ns,2
tucana_desp,period_ns,8.333
tucana_desp,power_mw,16.4901
tucana_desp,setup_slack_ns,0.902541
tucana_desp,synth_cells,38444
tucana_desp,timed_endpoints,45470
tucana_desp,wire_length_um,3.46873e+06
