source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] floorplan_common.tcl]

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
make_outline $die_width $die_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MACROS
# Every memory is placed R0 or MX so that its pin row, on the bottom edge of
# the master, faces the channel that holds its logic.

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
# The windows start 150 um east of the slot column, which leaves the gap for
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
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keepout_x0 keepout_y0 keepout_x1 keepout_y1
keep_out $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1

# Rows are cut around the macros with a halo that leaves the power rails
# clear of the memory edges. cut_rows ignores placement blockages, so rows
# are cut out of the keep-out and the pockets here, keeping pieces of at
# least 30 um.
# The 256x32 memory has NWell up to its top edge. A flipped row 2.2 um
# above it left 1.66 um of PWell between the two NWells (NW.b1 asks for
# 1.8 um), so rows keep 4 um from the memories' top and bottom edges.
cut_rows -halo_width_x 2.0 -halo_width_y 4.0 -row_min_width 30.0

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

check_memories $keepout_x0 $keepout_y0

save_stage 2_1_floorplan
