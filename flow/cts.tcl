source [file join [file dirname [info script]] load.tcl]
set ::scan_free 1
load_stage $::env(FLOW_OUT)/3_3_place.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2
              sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}
set reports $::env(FLOW_OUT)/reports

# CLOCK TREE
# Leaves drive at most 8 sinks, the Liberty fanout limit, within 60 um.
# The skew bound keeps the builder from spending skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.2

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# REPAIR
# Hold into the SRAMs' inputs needs 0.1 ns of margin at the fast corner.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $reports/cts_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage 4_cts
