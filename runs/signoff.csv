name,figure,value
asmrx,attempt_cycles_to_limit,0.609479
asmrx,bench_attempt_cycles,5851
asmrx,bench_search_lanes,12
asmrx,cell_area_um2,1.12803e+06
asmrx,core_area_um2,3.95659e+06
asmrx,die_area_um2,4.0541e+06
asmrx,excepted_endpoints,4592
asmrx,exceptions,14
asmrx,hold_slack_ns,0.028954
asmrx,max_delays_ns,8.333
asmrx,period_ns,8.333
asmrx,power_mw,33.813
asmrx,setup_slack_ns,1.056
asmrx,synth_cells,54069
asmrx,timed_endpoints,40948
asmrx,wire_length_um,3.68784e+06
asmrx_eco,attempt_cycles_to_limit,0.609479
asmrx_eco,bench_attempt_cycles,5851
asmrx_eco,bench_search_lanes,12
asmrx_eco,cell_area_um2,1.12803e+06
asmrx_eco,core_area_um2,3.95659e+06
asmrx_eco,die_area_um2,4.0541e+06
asmrx_eco,eco_cells_disturbed,0
asmrx_eco,excepted_endpoints,4652
asmrx_eco,exceptions,14
asmrx_eco,hold_slack_ns,0.029245
asmrx_eco,max_delays_ns,8.333
asmrx_eco,period_ns,8.333
asmrx_eco,power_mw,33.8164
asmrx_eco,setup_slack_ns,0.905294
asmrx_eco,synth_cells,54145
asmrx_eco,timed_endpoints,40990
asmrx_eco,wire_length_um,3.71195e+06
