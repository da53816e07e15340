source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_OUT)/3_2_scan_stitch.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2
              sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# PORT BUFFERS
# Every switching port meets a buffer, so that its load and drive are the
# buffer's alone. Constant test pins and clocks are left to the tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Timing repair at 144 MHz rebuffered rst_n and hung a synchronizer flop
# on the pin itself, so every net between a port and its one buffer is
# kept from repair.
foreach port [concat [all_inputs] [all_outputs]] {
  set net [[ord::get_db_block] findNet [get_name $port]]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
source [file join [file dirname [info script]] reset_tree.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
global_connect

# CONSTRAINT CHECKS
# Every endpoint must be constrained, every clock must reach its
# registers, and no combinational loop may be cut by the timer.
with_output_to_variable problems {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $problems] ne ""} {
  puts $problems
  error "constraint check failed"
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.rpt
report_worst_slack -max -digits 3 > $reports/place_summary.rpt
report_tns -digits 3 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage 3_3_place
write_verilog $::env(FLOW_OUT)/3_3_place.v
