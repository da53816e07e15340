source [file join [file dirname [info script]] .. .. flow load.tcl]
set ::scan_free 1
set ::clock_tree_built 1
load_stage $::env(ECO_BASE)
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# NETLIST CHANGE
global_route -start_incremental
source [file join [file dirname [info script]] gain_drop.tcl]

# PLACEMENT OF NEW CELLS
# Only where the spares ran out. The fill goes from a window around each
# new cell, so that it can take a free site there, and every other cell is
# locked while the new ones are legalized. The routing stage fills the
# gaps again.
set window [expr {20 * [$block getDbUnitsPerMicron]}]
foreach new_cell $eco_new_cells {
  lassign [$new_cell getLocation] x y
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    lassign [$inst getLocation] fill_x fill_y
    if {abs($fill_x - $x) < $window && abs($fill_y - $y) < $window} { odb::dbInst_destroy $inst }
  }
}
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
if {[llength $eco_new_cells]} { detailed_placement }
foreach inst $unlocked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGED NETS
# The wires of every net whose pins changed go, and the incremental
# router gives them new guides.
foreach net [dict values $eco_touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach inst $eco_new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental

set report [open $reports/eco_patch.txt w]
puts $report "cells used [dict size $eco_used]"
puts $report "cells added [llength $eco_new_cells]"
puts $report "nets rewired [dict size $eco_touched]"
foreach inst [dict keys $eco_used] { puts $report "used [$inst getName] [[$inst getMaster] getName]" }
foreach inst $eco_new_cells { puts $report "added [$inst getName] [[$inst getMaster] getName]" }
close $report

save_stage eco_1_patch
