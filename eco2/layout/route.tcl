source [file join [file dirname [info script]] .. .. flow load.tcl]
set ::scan_free 1
set ::clock_tree_built 1
load_stage $::env(FLOW_OUT)/eco2_1_patch.odb
set reports $::env(FLOW_OUT)/reports

# DETAILED ROUTE
# Only the rewired nets lack wires. The fill is the ECO revision's, since
# no cell moved.
detailed_route -output_drc $reports/eco2_route_drc.rpt -verbose 0
check_antennas -report_file $reports/eco2_antenna.rpt
check_placement

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/eco2_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $reports/eco2_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage eco2_2_route
write_verilog $::env(FLOW_OUT)/eco2_2_route.v
