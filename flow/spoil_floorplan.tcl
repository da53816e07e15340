# Writes a copy of the placed design with floorplan faults that the check
# must catch: a memory turned MY, a cell in the keep-out, a sample pin
# moved to the north edge and 40,000 um2 of buffers removed, which takes
# the utilization more than a point below its target.
source [file join [file dirname [info script]] views.tcl]
foreach file $lef_files { read_lef $file }
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match u_slot_buffer_1.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    $inst setLocation 2000000 1300000
    break
  }
}

set pin [lindex [[$block findBTerm {s_axis_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die_top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer 500000 [expr {$die_top - 1000}] 500200 $die_top

set dbu [$block getDbUnitsPerMicron]
set removed 0.0
foreach inst [$block getInsts] {
  if {$removed >= 40000.0} break
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]] || [$inst isDoNotTouch]} continue
  set held 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} { set held 1 }
  }
  if {$held} continue
  set removed [expr {$removed + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  odb::dbInst_destroy $inst
}

write_db $::env(SPOILED_DATABASE)
