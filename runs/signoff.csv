name,figure,value
asmrx,attempt_cycles_to_limit,0.609479
asmrx,bench_attempt_cycles,5851
asmrx,bench_search_lanes,12
asmrx,cell_area_um2,1.12814e+06
asmrx,core_area_um2,4.04209e+06
asmrx,die_area_um2,4.1334e+06
asmrx,excepted_endpoints,4594
asmrx,exceptions,14
asmrx,hold_slack_ns,0.049888
asmrx,max_delays_ns,8.333
asmrx,period_ns,8.333
asmrx,power_mw,33.813
asmrx,setup_slack_ns,1.17648
asmrx,synth_cells,54069
asmrx,timed_endpoints,40949
asmrx,wire_length_um,3.68947e+06
asmrx_eco,attempt_cycles_to_limit,0.609479
asmrx_eco,bench_attempt_cycles,5851
asmrx_eco,bench_search_lanes,12
asmrx_eco,cell_area_um2,1.12814e+06
asmrx_eco,core_area_um2,4.04209e+06
asmrx_eco,die_area_um2,4.1334e+06
asmrx_eco,eco_cells_disturbed,0
asmrx_eco,excepted_endpoints,4654
asmrx_eco,exceptions,14
asmrx_eco,hold_slack_ns,0.050245
asmrx_eco,max_delays_ns,8.333
asmrx_eco,period_ns,8.333
asmrx_eco,power_mw,33.8164
asmrx_eco,setup_slack_ns,0.881574
asmrx_eco,synth_cells,54145
asmrx_eco,timed_endpoints,40991
asmrx_eco,wire_length_um,3.71221e+06
