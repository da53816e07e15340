source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_OUT)/2_3_pins.odb

# SUPPLY CONNECTIONS
# The memories' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails feed the cells and are stacked straight up to the TopMetal1
# straps, which are the block's supply pins. Metal5 straps run east-west
# over everything, memories included, and tie the TopMetal1 straps to the
# memories' Metal4 supply pins. TopMetal2 is left to the chip.
# The Metal5 straps run parallel to the rails and would cut the rails'
# via stacks to TopMetal1, so each strap is centred on a rail of its own net:
# rails alternate every 3.78 um row (VSS on even row boundaries), the pitch
# is 14 rows and the VSS strap lies 7 rows above the VDD strap. The rail
# under a strap is joined to it by short vias only, because a via along the
# whole rail would block every Metal2 and Metal4 track across it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set strap_width 2.2
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$first_vdd_strap - 11.34 - $strap_width / 2}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 10.0 -pitch 75.6 -offset 4.0 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MEMORY GRID
# No straps of its own: vias join the memories' Metal4 pins to the core
# grid's Metal5 straps where they cross.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 Metal5}

# KEEP-OUT EDGE
# The generator ends a Metal5 strap at the minimum spacing from the keep-out
# blockage, but a 2.2 um strap needs the wide-metal spacing, and on a
# 2,466 um die the ends came 0.22 um from the blockage. A 0.5 um strip of
# Metal5 blockage west of the keep-out, there only while the grid is made,
# moves the ends back.
set block [ord::get_db_block]
set die [$block getDieArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set keepout_edge ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout_edge [odb::dbObstruction_create $block $metal5 \
      [expr {[$box xMin] - [$block getDbUnitsPerMicron] / 2}] [$box yMin] [$box xMin] [$box yMax]]
  }
}
if {$keepout_edge eq ""} { error "no Metal5 keep-out blockage in the north-east corner" }

pdngen
odb::dbObstruction_destroy $keepout_edge

# RAIL TO STRAP VIAS
# A rail under a Metal5 strap of its own net gets a single via stack from
# the grid generator, in the middle of the overlap, and no stack to
# TopMetal1, because the strap covers it. Such a rail runs up to 2.5 mm
# and carried the whole row's current to that one stack: the static drop
# reached 2.1% on VSS. The stack is repeated under every TopMetal1 strap of
# the same net along the overlap, at least 4 um from any macro.
set block [ord::get_db_block]
set margin [expr {4 * [$block getDbUnitsPerMicron]}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc near_macro {x y} {
  foreach box $::macro_boxes {
    if {$x > [$box xMin] - $::margin && $x < [$box xMax] + $::margin && $y > [$box yMin] - $::margin && $y < [$box yMax] + $::margin} { return 1 }
  }
  return 0
}

set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set top_straps {}
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} { lappend top_straps $x }
        continue
      }
      # The generator names a via by its overlap: under a TopMetal1 strap
      # it is as wide as the strap, on a rail under a Metal5 strap as long
      # as the overlap.
      set via [$box getBlockVia]
      if {$via ne "NULL" && [regexp {^via([1-4])_[2-5]_(\d+)_} [$via getName] - level overlap] && $overlap > 10000} {
        dict lappend stacks [list $swire $x $y $overlap] $via
      }
    }
  }
  set top_straps [lsort -unique -integer $top_straps]
  dict for {stack vias} $stacks {
    lassign $stack swire x y overlap
    if {[llength $vias] != 4} { error "$net_name rail stack at $x $y has [llength $vias] vias, 4 expected" }
    foreach strap_x $top_straps {
      if {abs($strap_x - $x) > $overlap / 2 - $margin || abs($strap_x - $x) < $margin || [near_macro $strap_x $y]} continue
      foreach via $vias { odb::dbSBox_create $swire $via $strap_x $y STRIPE }
      incr added
    }
  }
}
puts "grid: $added rail-to-strap via stacks added"

# CHECKS
# Every supply pin of every instance must be on its net, and each net must
# form one grid that reaches the block pins.
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_grid
