source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design asmrx
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# OUTLINE
# A 1.5:1 die, its width from the flow settings, with a 10 um margin to the
# rows. The north-east corner is kept free for the chip's process and
# temperature monitor. Its corner is moved down to the 5 nm manufacturing
# grid, because the grid's straps stop a fixed distance short of it and
# would otherwise end off the grid.
set die_width $::env(DIE_WIDTH)
set die_height [expr {$die_width / 1.5}]
set manufacturing_grid 0.005
set keepout [list [expr {$manufacturing_grid * floor($die_width * 0.75 / $manufacturing_grid + 1e-6)}] \
                  [expr {$manufacturing_grid * floor($die_height * 2.0 / 3.0 / $manufacturing_grid + 1e-6)}] $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10.08 11.34 [expr {$die_width - 10.08}] [expr {11.34 + 3.78 * floor(($die_height - 22.68) / 3.78)}]]

# TRACKS
# Routing tracks on the cells' grid: vertical layers every site (0.48 um),
# horizontal layers every ninth of a row (0.42 um). The platform's tracks
# are the other way round and miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MACROS
# Every memory is placed R0 or MX so that its pin row, on the bottom edge of
# the master, faces the channel that holds its logic.
proc find_memory {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "memory $pattern of $master: [llength $found] instances found"
  }
  return [lindex $found 0]
}

# Origins are snapped to the site grid and to whole rows. Each memory has
# its VDD! pins in the lower 38.8 um of the master and VDDARRAY! above
# 45.5 um (53.4 um on the two-port), both upright on Metal4. The origin is
# moved by whole rows, never below the lowest place given, to the nearest
# row where a Metal5 VDD strap crosses the master 6 to 10 um above its pin
# edge, so that the next strap, 52.92 um on, crosses VDDARRAY!. The proc
# returns the memory's lower and upper edges.
proc strap_offset {y height orientation} {
  set strap_y [expr {$orientation eq "R0" ? $y + 8.0 : $y + $height - 8.0}]
  set phase [expr {fmod($strap_y - $::first_vdd_strap, $::strap_pitch)}]
  if {$phase > $::strap_pitch / 2} { set phase [expr {$phase - $::strap_pitch}] }
  return $phase
}

proc place_memory {pattern master x y orientation {lowest 11.34}} {
  set inst [find_memory $pattern $master]
  set height [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
  set x [expr {10.08 + 0.48 * floor(($x - 10.08) / 0.48 + 0.01)}]
  set y [expr {11.34 + 3.78 * round(($y - 11.34) / 3.78)}]
  set aligned {}
  for {set rows 0} {$rows <= 14 && $aligned eq ""} {incr rows} {
    foreach candidate [list [expr {$y - $rows * 3.78}] [expr {$y + $rows * 3.78}]] {
      if {$candidate >= $lowest - 0.01 && abs([strap_offset $candidate $height $orientation]) <= 2.0} {
        set aligned $candidate
        break
      }
    }
  }
  if {$aligned eq ""} { error "no row near $y lines $pattern up with the straps" }
  place_macro -macro_name [$inst getName] -location [list $x $aligned] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $aligned [expr {$aligned + $height}]]
}

# West column: slot buffers in two facing pairs around channels A and B.
# Each channel may come out up to a few rows wider than planned, never
# narrower than 130 um.
set west_x 100.0
set channel_ab 140.0
lassign [place_memory *u_slot_buffer_0* RM_IHPSG13_1P_512x64_c2_bm_bist $west_x 15.0 MX 15.0] - top
lassign [place_memory *u_slot_buffer_1* RM_IHPSG13_1P_512x64_c2_bm_bist $west_x [expr {$top + $channel_ab}] R0 [expr {$top + 130.0}]] - top
lassign [place_memory *u_slot_buffer_2* RM_IHPSG13_1P_512x64_c2_bm_bist $west_x [expr {$top + 4.0}] MX [expr {$top + 4.0}]] - top
lassign [place_memory *u_slot_buffer_3* RM_IHPSG13_1P_512x64_c2_bm_bist $west_x [expr {$top + $channel_ab}] R0 [expr {$top + 130.0}]] - top

# The east memories sit flush with the core edge so that no sliver of rows
# is left beside them.
set east_edge [expr {double([$core xMax]) / $dbu}]

# South-east SISO cluster: window 0 and the extrinsic memory face channel C
# from below, window 1 from above.
# The windows start 70 um east of the slot column, which leaves the gap for
# the message output and its pins.
set channel_c 150.0
set siso_x [expr {$west_x + 784.48 + 150.0}]
# Both lower memories sit on the south edge, so no cells are trapped under
# them.
lassign [place_memory *u_extrinsic* RM_IHPSG13_2P_256x16_c2_bm_bist [expr {$east_edge - 419.95}] 15.0 MX 15.0] - extrinsic_top
lassign [place_memory *u_state_metric_0* RM_IHPSG13_1P_64x64_c2_bm_bist $siso_x 15.0 MX 15.0] - window_top
set top [expr {max($extrinsic_top, $window_top)}]
lassign [place_memory *u_state_metric_1* RM_IHPSG13_1P_64x64_c2_bm_bist $siso_x [expr {$top + $channel_c}] R0 [expr {$top + 140.0}]] - siso_top

# East LLR pair facing the LLR channel, which opens west to the demodulator.
set llr_channel 100.0
lassign [place_memory *u_llr_buffer_0* RM_IHPSG13_1P_256x32_c2_bm_bist [expr {$east_edge - 416.64}] [expr {$siso_top + 20.0}] MX [expr {$siso_top + 10.0}]] - top
place_memory *u_llr_buffer_1* RM_IHPSG13_1P_256x32_c2_bm_bist [expr {$east_edge - 416.64}] [expr {$top + $llr_channel}] R0 [expr {$top + 90.0}]

# KEEP-OUT
# No cells, pins, wires or grid in the monitor's corner. The rows there are
# cut and every layer gets a blockage.
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set blockage [odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# Rows are cut around the macros with a halo that leaves the power rails
# clear of the memory edges. cut_rows ignores placement blockages, so rows
# are cut out of the keep-out and the pockets here, keeping pieces of at
# least 30 um.
# The 256x32 memory has NWell up to its top edge. A flipped row 2.2 um
# above it left 1.66 um of PWell between the two NWells (NW.b1 asks for
# 1.8 um), so rows keep 4 um from the memories' top and bottom edges.
cut_rows -halo_width_x 2.0 -halo_width_y 4.0 -row_min_width 30.0

proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orientation [$row getOrient]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $row_x) / $step}]
    if {$left * $step >= 30000} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orientation HORIZONTAL $left $step
    }
    set start [expr {$row_x + (($x1 - $row_x + $step - 1) / $step) * $step}]
    set right [expr {($row_end - $start) / $step}]
    if {$right * $step >= 30000} {
      odb::dbRow_create $block ${name}_e $site $start $row_y $orientation HORIZONTAL $right $step
    }
  }
}

cut_rows_in $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1

# POCKETS
# Cells between a memory and the south core edge could reach the rest only
# around the memory's ends, so such strips up to 60 um high get no cells.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] && [$box yMin] - [$core yMin] < 60 * $dbu} {
    odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]
    cut_rows_in [$box xMin] [$core yMin] [$box xMax] [$box yMin]
  }
}

# CHECKS
# A macro must lie in the core, on the placement grid and in R0 or MX, and
# overlap no other macro.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} { error "$name is [$inst getOrient], not R0 or MX" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMax] > $keepout_x0 && [$box yMax] > $keepout_y0} {
    error "$name reaches into the keep-out"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} { error "$name is off the site grid" }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "$name overlaps [$other getName]"
    }
  }
  if {[$inst getPlacementStatus] ne "FIRM"} { error "$name is not fixed" }
  lappend placed $inst
}
if {[llength $placed] != 9} { error "[llength $placed] memories placed, 9 expected" }

save_stage 2_1_floorplan
