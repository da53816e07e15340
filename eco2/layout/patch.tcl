source [file join [file dirname [info script]] .. .. flow load.tcl]
set ::scan_free 1
set ::clock_tree_built 1
load_stage $::env(ECO2_BASE)
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# NETLIST CHANGE
global_route -start_incremental
source [file join [file dirname [info script]] group_count.tcl]
if {[llength $eco2_new_cells]} { error "patch: [llength $eco2_new_cells] cells would be added" }

# CHANGED NETS
# The rewired nets lose their wires and get new guides. Every cell stays
# where it is, so the placement is not touched.
foreach net [dict values $eco2_touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set report [open $reports/eco2_patch.txt w]
puts $report "spares used [llength $eco2_used]"
puts $report "cells added [llength $eco2_new_cells]"
puts $report "nets rewired [dict size $eco2_touched]"
foreach inst $eco2_used { puts $report "used [$inst getName] [[$inst getMaster] getName]" }
foreach name [lsort [dict keys $eco2_touched]] { puts $report "net $name" }
close $report

save_stage eco2_1_patch
