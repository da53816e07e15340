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

# MEMORY CLOCK LEAD
# Each memory has a leaf buffer of its own on its clock pins. Its input
# is moved up the tree, past buffers only and never past a clock gate, to
# the net nearest the root that still arrives at most 0.3 ns earlier, on a
# net with fewer than 8 loads. The read data then leaves the macro 0.3 ns
# sooner and reaches its register with that much more setup slack, while
# the address and write paths, with nanoseconds to spare, give the time.
# The memories whose reads need more get it in the read skew below.
source [file join [file dirname [info script]] clock_lead.tcl]
set memory_lead 0.3
set block [ord::get_db_block]
estimate_parasitics -placement

set moves {}
set moved {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set clock_pin [$inst findITerm $pin]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set leaf [[driver_of [$clock_pin getNet]] getInst]
    if {[dict exists $moved [$leaf getName]]} continue
    dict set moved [$leaf getName] 1
    set before [arrival $clock_pin]
    if {[lead_memory_clock $clock_pin $memory_lead]} {
      lappend moves [list $clock_pin $before]
    }
  }
}

estimate_parasitics -placement
foreach move $moves {
  lassign $move clock_pin before
  puts [format "memory clock lead: %s/%s %.3f ns, was %.3f ns" [[$clock_pin getInst] getName] [[$clock_pin getMTerm] getName] [arrival $clock_pin] $before]
}

# READ SKEW
# The slot buffers' reads need more than the lead at 144 MHz: a designed
# skew of an earlier memory clock and later read-data banks
# (flow/read_skew.tcl). It is timed with the functional constraints of
# the grade that the flow closes (FLOW_SDC).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] read_skew.tcl]

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# REPAIR
# Hold into the SRAMs' inputs needs 0.1 ns of margin at the fast corner.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
repair_hold_with_sample_margin 0.1 placement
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
