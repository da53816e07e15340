source [file join [file dirname [info script]] load.tcl]
set ::scan_free 1
set ::clock_tree_built 1
load_stage $::env(FLOW_OUT)/4_cts.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2
              sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}
set reports $::env(FLOW_OUT)/reports

# GLOBAL ROUTE
# Metal2 is kept light because every memory pin and most cell pins reach
# it, which also shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Placement repair sees a net's length but not its detour round the
# memories: a two-pin net across two slot buffers reached 2.515 ns of slew
# at sign-off's slow extraction, which adds 12% of capacitance. Slew and
# capacitance are repaired again on the global routes, with 15% in hand.
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05
repair_hold_with_sample_margin 0.1 global_routing

# Hold repair also resizes drivers, and a nor3_1 left on a 300 um net to a
# clock gate's enable reached 2.543 ns of slew at sign-off (limit 2.507),
# so slew and capacitance are repaired once more.
repair_design -slew_margin 15 -cap_margin 15
repair_antennas -ratio_margin 30
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 0

# FILL
# Fill cells alone, because the decap cells break rule M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $reports/route_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage 5_route
