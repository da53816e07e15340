source [file join [file dirname [info script]] .. .. flow load.tcl]
set ::scan_free 1
set ::clock_tree_built 1
load_stage $::env(FLOW_OUT)/eco_1_patch.odb
set reports $::env(FLOW_OUT)/reports

# DETAILED ROUTE
# Only the rewired nets lack wires; the router keeps the others.
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 0

# FILL
# Fill cells alone, because the decap cells break rule M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $reports/eco_hold.rpt
set patched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(spare_[a-z]+_flop_[0-9]+|u_demod\.(proportional|integral)_select.*|u_apb_regs\.apb_prdata\\\[([89]|1[012])\\\].*)$} [$inst getName]]} {
    lappend patched [$inst getName]
  }
}
report_checks -path_delay min_max -to [get_cells $patched] -group_path_count 5 -fields {slew cap fanout} > $reports/eco_patched_paths.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage eco_2_route
write_verilog $::env(FLOW_OUT)/eco_2_route.v
