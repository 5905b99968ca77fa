name,figure,value
tucana_desp,bench_handover_cycles,13
tucana_desp,bench_pass_cycles,2046
tucana_desp,bench_update_interval_cycles,1
tucana_desp,cell_area_um2,872977
tucana_desp,core_area_um2,2.859e+06
tucana_desp,die_area_um2,2.93313e+06
tucana_desp,excepted_endpoints,8
tucana_desp,exceptions,6
tucana_desp,hold_slack_ns,0.066071
tucana_desp,max_delays_ns,2
tucana_desp,period_ns,8.333
tucana_desp,power_mw,17.3986
tucana_desp,setup_slack_ns,0.91467
tucana_desp,synth_cells,38822
tucana_desp,timed_endpoints,45482
tucana_desp,wire_length_um,3.57632e+06
tucana_desp-135,bench_handover_cycles,13
tucana_desp-135,bench_pass_cycles,2046
tucana_desp-135,bench_update_interval_cycles,1
tucana_desp-135,cell_area_um2,872977
tucana_desp-135,core_area_um2,2.859e+06
tucana_desp-135,die_area_um2,2.93313e+06
tucana_desp-135,excepted_endpoints,8
tucana_desp-135,exceptions,6
tucana_desp-135,hold_slack_ns,0.066071
tucana_desp-135,max_delays_ns,2
tucana_desp-135,period_ns,7.407
tucana_desp-135,power_mw,19.5719
tucana_desp-135,setup_slack_ns,0.520301
tucana_desp-135,synth_cells,38822
tucana_desp-135,timed_endpoints,45482
tucana_desp-135,wire_length_um,3.57632e+06
tucana_desp_v,bench_handover_cycles,13
tucana_desp_v,bench_pass_cycles,2046
tucana_desp_v,bench_update_interval_cycles,1
tucana_desp_v,cell_area_um2,872398
tucana_desp_v,core_area_um2,2.86863e+06
tucana_desp_v,die_area_um2,2.94171e+06
tucana_desp_v,excepted_endpoints,8
tucana_desp_v,exceptions,6
tucana_desp_v,hold_slack_ns,0.053869
tucana_desp_v,max_delays_ns,2
tucana_desp_v,period_ns,8.333
tucana_desp_v,power_mw,17.2284
tucana_desp_v,setup_slack_ns,0.675987
tucana_desp_v,synth_cells,38822
tucana_desp_v,timed_endpoints,45482
tucana_desp_v,wire_length_um,3.80485e+06
tucana_desp_v-135,bench_handover_cycles,13
tucana_desp_v-135,bench_pass_cycles,2046
tucana_desp_v-135,bench_update_interval_cycles,1
tucana_desp_v-135,cell_area_um2,872398
tucana_desp_v-135,core_area_um2,2.86863e+06
tucana_desp_v-135,die_area_um2,2.94171e+06
tucana_desp_v-135,excepted_endpoints,8
tucana_desp_v-135,exceptions,6
tucana_desp_v-135,hold_slack_ns,0.053869
tucana_desp_v-135,max_delays_ns,2
tucana_desp_v-135,period_ns,7.407
tucana_desp_v-135,power_mw,19.3804
tucana_desp_v-135,setup_slack_ns,0.210125
tucana_desp_v-135,synth_cells,38822
tucana_desp_v-135,timed_endpoints,45482
tucana_desp_v-135,wire_length_um,3.80485e+06
