name,figure,value
asmrx,attempt_cycles_to_limit,0.609479
asmrx,bench_attempt_cycles,5851
asmrx,bench_search_lanes,12
asmrx,cell_area_um2,1.08851e+06
asmrx,core_area_um2,3.80643e+06
asmrx,die_area_um2,3.89782e+06
asmrx,excepted_endpoints,4592
asmrx,exceptions,14
asmrx,hold_slack_ns,0.063899
asmrx,max_delays_ns,8.333
asmrx,period_ns,8.333
asmrx,power_mw,24.8388
asmrx,setup_slack_ns,1.50083
asmrx,synth_cells,43877
asmrx,timed_endpoints,41318
asmrx,wire_length_um,3.32882e+06
asmrx_144,attempt_cycles_to_limit,0.609479
asmrx_144,bench_attempt_cycles,5851
asmrx_144,bench_search_lanes,12
asmrx_144,cell_area_um2,1.08851e+06
asmrx_144,core_area_um2,3.80643e+06
asmrx_144,die_area_um2,3.89782e+06
asmrx_144,excepted_endpoints,4592
asmrx_144,exceptions,14
asmrx_144,hold_slack_ns,0.063899
asmrx_144,max_delays_ns,6.944
asmrx_144,period_ns,6.944
asmrx_144,power_mw,29.7736
asmrx_144,setup_slack_ns,0.111831
asmrx_144,synth_cells,43877
asmrx_144,timed_endpoints,41318
asmrx_144,wire_length_um,3.32882e+06
asmrx_eco,attempt_cycles_to_limit,0.609479
asmrx_eco,bench_attempt_cycles,5851
asmrx_eco,bench_search_lanes,12
asmrx_eco,cell_area_um2,1.08851e+06
asmrx_eco,core_area_um2,3.80643e+06
asmrx_eco,die_area_um2,3.89782e+06
asmrx_eco,eco_cells_disturbed,0
asmrx_eco,excepted_endpoints,4652
asmrx_eco,exceptions,14
asmrx_eco,hold_slack_ns,0.063899
asmrx_eco,max_delays_ns,8.333
asmrx_eco,period_ns,8.333
asmrx_eco,power_mw,24.8412
asmrx_eco,setup_slack_ns,1.46565
asmrx_eco,synth_cells,43953
asmrx_eco,timed_endpoints,41360
asmrx_eco,wire_length_um,3.35013e+06
asmrx_eco2,attempt_cycles_to_limit,0.609479
asmrx_eco2,bench_attempt_cycles,5851
asmrx_eco2,bench_search_lanes,12
asmrx_eco2,cell_area_um2,1.08851e+06
asmrx_eco2,core_area_um2,3.80643e+06
asmrx_eco2,die_area_um2,3.89782e+06
asmrx_eco2,eco_cells_disturbed,0
asmrx_eco2,excepted_endpoints,4652
asmrx_eco2,exceptions,14
asmrx_eco2,hold_slack_ns,0.063899
asmrx_eco2,max_delays_ns,8.333
asmrx_eco2,period_ns,8.333
asmrx_eco2,power_mw,24.8414
asmrx_eco2,setup_slack_ns,1.46647
asmrx_eco2,synth_cells,43961
asmrx_eco2,timed_endpoints,41360
asmrx_eco2,wire_length_um,3.35166e+06
asmrx_eco2_144,attempt_cycles_to_limit,0.609479
asmrx_eco2_144,bench_attempt_cycles,5851
asmrx_eco2_144,bench_search_lanes,12
asmrx_eco2_144,cell_area_um2,1.08851e+06
asmrx_eco2_144,core_area_um2,3.80643e+06
asmrx_eco2_144,die_area_um2,3.89782e+06
asmrx_eco2_144,eco_cells_disturbed,0
asmrx_eco2_144,excepted_endpoints,4652
asmrx_eco2_144,exceptions,14
asmrx_eco2_144,hold_slack_ns,0.063899
asmrx_eco2_144,max_delays_ns,6.944
asmrx_eco2_144,period_ns,6.944
asmrx_eco2_144,power_mw,29.7767
asmrx_eco2_144,setup_slack_ns,0.077465
asmrx_eco2_144,synth_cells,43961
asmrx_eco2_144,timed_endpoints,41360
asmrx_eco2_144,wire_length_um,3.35166e+06
asmrx_eco_144,attempt_cycles_to_limit,0.609479
asmrx_eco_144,bench_attempt_cycles,5851
asmrx_eco_144,bench_search_lanes,12
asmrx_eco_144,cell_area_um2,1.08851e+06
asmrx_eco_144,core_area_um2,3.80643e+06
asmrx_eco_144,die_area_um2,3.89782e+06
asmrx_eco_144,eco_cells_disturbed,0
asmrx_eco_144,excepted_endpoints,4652
asmrx_eco_144,exceptions,14
asmrx_eco_144,hold_slack_ns,0.063899
asmrx_eco_144,max_delays_ns,6.944
asmrx_eco_144,period_ns,6.944
asmrx_eco_144,power_mw,29.7765
asmrx_eco_144,setup_slack_ns,0.076648
asmrx_eco_144,synth_cells,43953
asmrx_eco_144,timed_endpoints,41360
asmrx_eco_144,wire_length_um,3.35013e+06
asmrx_portrait,attempt_cycles_to_limit,0.609479
asmrx_portrait,bench_attempt_cycles,5851
asmrx_portrait,bench_search_lanes,12
asmrx_portrait,cell_area_um2,1.0847e+06
asmrx_portrait,core_area_um2,3.82973e+06
asmrx_portrait,die_area_um2,3.91718e+06
asmrx_portrait,excepted_endpoints,4652
asmrx_portrait,exceptions,14
asmrx_portrait,hold_slack_ns,0.055488
asmrx_portrait,max_delays_ns,8.333
asmrx_portrait,period_ns,8.333
asmrx_portrait,power_mw,24.4737
asmrx_portrait,setup_slack_ns,1.60061
asmrx_portrait,synth_cells,43960
asmrx_portrait,timed_endpoints,41392
asmrx_portrait,wire_length_um,3.39458e+06
asmrx_portrait_144,attempt_cycles_to_limit,0.609479
asmrx_portrait_144,bench_attempt_cycles,5851
asmrx_portrait_144,bench_search_lanes,12
asmrx_portrait_144,cell_area_um2,1.0847e+06
asmrx_portrait_144,core_area_um2,3.82973e+06
asmrx_portrait_144,die_area_um2,3.91718e+06
asmrx_portrait_144,excepted_endpoints,4652
asmrx_portrait_144,exceptions,14
asmrx_portrait_144,hold_slack_ns,0.055488
asmrx_portrait_144,max_delays_ns,6.944
asmrx_portrait_144,period_ns,6.944
asmrx_portrait_144,power_mw,29.3365
asmrx_portrait_144,setup_slack_ns,0.211609
asmrx_portrait_144,synth_cells,43960
asmrx_portrait_144,timed_endpoints,41392
asmrx_portrait_144,wire_length_um,3.39458e+06
