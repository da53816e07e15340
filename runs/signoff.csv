name,figure,value
asmrx,attempt_cycles_to_limit,0.609479
asmrx,bench_attempt_cycles,5851
asmrx,bench_search_lanes,12
asmrx,cell_area_um2,1.07205e+06
asmrx,core_area_um2,3.80643e+06
asmrx,die_area_um2,3.89782e+06
asmrx,excepted_endpoints,4598
asmrx,exceptions,14
asmrx,hold_slack_ns,0.074338
asmrx,max_delays_ns,8.333
asmrx,period_ns,8.333
asmrx,power_mw,24.5013
asmrx,setup_slack_ns,1.15168
asmrx,synth_cells,43877
asmrx,timed_endpoints,41321
asmrx,wire_length_um,3.31565e+06
asmrx_144,power_mw,29.7736
asmrx_eco,attempt_cycles_to_limit,0.609479
asmrx_eco,bench_attempt_cycles,5851
asmrx_eco,bench_search_lanes,12
asmrx_eco,cell_area_um2,1.07205e+06
asmrx_eco,core_area_um2,3.80643e+06
asmrx_eco,die_area_um2,3.89782e+06
asmrx_eco,eco_cells_disturbed,0
asmrx_eco,excepted_endpoints,4658
asmrx_eco,exceptions,14
asmrx_eco,hold_slack_ns,0.07449
asmrx_eco,max_delays_ns,8.333
asmrx_eco,period_ns,8.333
asmrx_eco,power_mw,24.5038
asmrx_eco,setup_slack_ns,1.03458
asmrx_eco,synth_cells,43953
asmrx_eco,timed_endpoints,41363
asmrx_eco,wire_length_um,3.33577e+06
asmrx_eco_144,power_mw,29.7765
