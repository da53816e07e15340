source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow floorplan_common.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design asmrx
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# OUTLINE
# A 1:1.5 die with the long side north-south, its width from the
# derivative's settings, and the landscape layout's core margins and rows.
# The monitor cannot turn, so its keep-out keeps the released footprint in
# the north-east corner, on the 5 nm manufacturing grid.
set die_width $::env(PORTRAIT_DIE_WIDTH)
set die_height [expr {$die_width * 1.5}]
set keepout_width 604.5
set keepout_height 537.335
set manufacturing_grid 0.005
set keepout [list [expr {$manufacturing_grid * round(($die_width - $keepout_width) / $manufacturing_grid)}] \
                  [expr {$manufacturing_grid * round(($die_height - $keepout_height) / $manufacturing_grid)}] $die_width $die_height]
make_outline $die_width $die_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set east_edge [expr {double([$core xMax]) / $dbu}]

# SISO CLUSTER
# Window 0 and the extrinsic memory face channel C from the south core
# edge, window 1 from above. The gap between window 0 and the extrinsic
# memory holds the message output under its pins.
set west_x 100.0
set channel_c 150.0
lassign [place_memory *u_state_metric_0* RM_IHPSG13_1P_64x64_c2_bm_bist $west_x 15.0 MX 15.0] - window_top
lassign [place_memory *u_extrinsic* RM_IHPSG13_2P_256x16_c2_bm_bist [expr {$east_edge - 419.95}] 15.0 MX 15.0] - extrinsic_top
set top [expr {max($extrinsic_top, $window_top)}]
lassign [place_memory *u_state_metric_1* RM_IHPSG13_1P_64x64_c2_bm_bist $west_x [expr {$top + $channel_c}] R0 [expr {$top + $channel_c - 10.0}]] - top

# SLOT COLUMN
# Two facing pairs around channels A and B, back to back with window 1.
set channel_ab 140.0
lassign [place_memory *u_slot_buffer_0* RM_IHPSG13_1P_512x64_c2_bm_bist $west_x [expr {$top + 4.0}] MX [expr {$top + 4.0}]] - top
lassign [place_memory *u_slot_buffer_1* RM_IHPSG13_1P_512x64_c2_bm_bist $west_x [expr {$top + $channel_ab}] R0 [expr {$top + $channel_ab - 10.0}]] - top
lassign [place_memory *u_slot_buffer_2* RM_IHPSG13_1P_512x64_c2_bm_bist $west_x [expr {$top + 4.0}] MX [expr {$top + 4.0}]] - top
lassign [place_memory *u_slot_buffer_3* RM_IHPSG13_1P_512x64_c2_bm_bist $west_x [expr {$top + $channel_ab}] R0 [expr {$top + $channel_ab - 10.0}]] - top

# LLR PAIR
# Flush with the east core edge above the extrinsic memory, facing the LLR
# channel, which opens west to the demodulator.
set llr_y 400.0
set llr_channel 100.0
lassign [place_memory *u_llr_buffer_0* RM_IHPSG13_1P_256x32_c2_bm_bist [expr {$east_edge - 416.64}] $llr_y MX [expr {$llr_y - 10.0}]] - top
place_memory *u_llr_buffer_1* RM_IHPSG13_1P_256x32_c2_bm_bist [expr {$east_edge - 416.64}] [expr {$top + $llr_channel}] R0 [expr {$top + 90.0}]

# KEEP-OUT
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keepout_x0 keepout_y0 keepout_x1 keepout_y1
keep_out $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1

# ROWS
# Cut as in the landscape layout, with the same halo and shortest piece.
cut_rows -halo_width_x 2.0 -halo_width_y 4.0 -row_min_width 30.0
cut_rows_in $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1

# TRAPPED STRIPS
# Cells in a strip under 60 um between a memory and the south core edge, or
# between two memories stacked back to back, could leave only at the
# memories' ends, so such strips get no cells and no rows.
set strip_limit [expr {60 * $dbu}]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memories [$inst getBBox] }
}
foreach box $memories {
  if {[$box yMin] > [$core yMin] && [$box yMin] - [$core yMin] < $strip_limit} {
    odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]
    cut_rows_in [$box xMin] [$core yMin] [$box xMax] [$box yMin]
  }
  foreach above $memories {
    set gap [expr {[$above yMin] - [$box yMax]}]
    set x0 [expr {max([$box xMin], [$above xMin])}]
    set x1 [expr {min([$box xMax], [$above xMax])}]
    if {$gap > 0 && $gap < $strip_limit && $x1 > $x0} {
      odb::dbBlockage_create $block $x0 [$box yMax] $x1 [$above yMin]
      cut_rows_in $x0 [$box yMax] $x1 [$above yMin]
    }
  }
}

check_memories $keepout_x0 $keepout_y0

save_stage 2_1_floorplan
