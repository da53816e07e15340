# Writes a copy of the placed design with floorplan faults that the check
# must catch: a memory turned MY, a cell in the keep-out, a sample pin
# moved to the north edge and 40,000 um2 of buffers removed, which takes
# the utilization more than a point below its target.
source [file join [file dirname [info script]] views.tcl]
foreach file $lef_files { read_lef $file }
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rule_set [expr {[info exists ::env(CHECK_RULES)] ? $::env(CHECK_RULES) : "landscape"}]
if {$rule_set ni {landscape portrait}} { error "CHECK_RULES=$rule_set: no such rule set" }

# MEMORY TURNED
foreach inst [$block getInsts] {
  if {[string match u_slot_buffer_1.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}

# CELL IN THE KEEP-OUT
# 418 um west and 312 um south of the north-east die corner, which lies in
# the keep-out of either outline.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    $inst setLocation [expr {[$die xMax] - 418 * $dbu}] [expr {[$die yMax] - 312 * $dbu}]
    break
  }
}

# SAMPLE PIN ON THE NORTH EDGE
set pin [lindex [[$block findBTerm {s_axis_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die_top [$die yMax]
odb::dbBox_create $pin $layer 500000 [expr {$die_top - 1000}] 500200 $die_top

# BUFFERS REMOVED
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

# PORTRAIT FAULTS
# The keep-out blockage made 403 um wide and 806 um high, narrower than the
# monitor's footprint but taller, and a row put back between window 1 and
# slot buffer 0.
if {$rule_set eq "portrait"} {
  set narrowed 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] < [$die xMax] || [$box yMax] < [$die yMax]} continue
    odb::dbBlockage_destroy $blockage
    incr narrowed
  }
  if {!$narrowed} { error "no keep-out blockage at the north-east die corner" }
  odb::dbBlockage_create $block [expr {[$die xMax] - 403 * $dbu}] [expr {[$die yMax] - 806 * $dbu}] [$die xMax] [$die yMax]

  # ROW IN A TRAPPED STRIP
  # The lowest row above window 1, across both memories, with the site and
  # orientation of the piece of it that the floorplan left beside them.
  proc memory_box {path} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} { return [$inst getBBox] }
    }
    error "no memory $path"
  }
  set window [memory_box u_turbo_control.u_siso.u_state_metric_1]
  set buffer [memory_box u_slot_buffer_0]
  set x0 [expr {max([$window xMin], [$buffer xMin])}]
  set x1 [expr {min([$window xMax], [$buffer xMax])}]
  set model ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$window yMax] && [$row_box yMax] <= [$buffer yMin] && ($model eq "" || [$row_box yMin] < [[$model getBBox] yMin])} {
      set model $row
    }
  }
  if {$model eq ""} { error "no row between window 1 and slot buffer 0 to copy" }
  set site [$model getSite]
  set step [$site getWidth]
  lassign [$model getOrigin] row_x row_y
  set start [expr {$row_x + (($x0 - $row_x + $step - 1) / $step) * $step}]
  odb::dbRow_create $block [$model getName]_spoiled $site $start $row_y [$model getOrient] HORIZONTAL [expr {($x1 - $start) / $step}] $step

  # CELL IN A TRAPPED STRIP
  set moved ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1" && ![$inst isDoNotTouch]} { set moved $inst; break }
  }
  if {$moved eq ""} { error "no buffer to move into the strip between window 1 and slot buffer 0" }
  $moved setLocation [expr {$start + 100 * $step}] $row_y
}

write_db $::env(SPOILED_DATABASE)
