source [file join [file dirname [info script]] load.tcl]
# Stages from the clock tree on (4_ and up) are timed with propagated
# clocks, earlier ones with ideal clocks.
set stage $::env(TIMING_STAGE)
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
if {[info exists ::env(SCAN_FREE)]} { set ::scan_free 1 }
load_stage $::env(FLOW_OUT)/$stage.odb
set mode [file rootname [lindex [split [file tail $::env(FLOW_SDC)] _] end]]
set reports $::env(FLOW_OUT)/reports

if {[llength [[ord::get_db_block] getNets]] && [catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules}]} {
  estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end > $reports/${stage}_${mode}_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/${stage}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $reports/${stage}_${mode}_hold_ends.rpt
puts "$stage $mode setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]] tns [format %.3f [total_negative_slack -max]]"
