source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow floorplan_common.tcl]
load_stage $::env(FLOW_OUT)/2_2_scan.odb

sample_pins

# MESSAGES
# South edge in the gap between state-metric window 0 and the extrinsic
# memory, under the message output registers.
set message_pins [concat [bus_bits m_axis_tdata 0 31] {m_axis_tvalid m_axis_tlast m_axis_tready}]
set message_west [expr {[lindex [memory_edges *u_state_metric_0.*] 2] + 2}]
set message_east [expr {[lindex [memory_edges *u_extrinsic.*] 0] - 2}]
set_io_pin_constraint -pin_names $message_pins -region [format "bottom:%.1f-%.1f" $message_west $message_east]

# NORTH EDGE
# APB, its clock, reset and interrupt over the register block in the
# north-west, then the core clock, reset, strobe and scan, all west of the
# keep-out.
set keepout_west [expr {$::env(PORTRAIT_DIE_WIDTH) - 604.5}]
set apb_pins [concat {pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr irq} \
                     [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] [bus_bits apb_prdata 0 31]]
set_io_pin_constraint -pin_names $apb_pins -region top:60-700
set control_pins [concat {clk rst_n slot_strobe scan_en test_mode} [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
set_io_pin_constraint -pin_names $control_pins -region [format "top:720-%.1f" [expr {$keepout_west - 20}]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# MESSAGE OUTPUT REGION
# Left free, the placer drew the message output 850 um north of its pins,
# towards the engine, so its cells are held in the gap above them, no
# higher than the extrinsic memory: up to 250 um the region took the
# recursions' place and cost 0.12 ns of setup at 144 MHz. The scan swap
# recreates every flop, so the region is made here, after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set message_top [lindex [memory_edges *u_extrinsic.*] 3]
set region [odb::dbRegion_create $block message_output]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($message_west + 2) * $dbu)}] [[$block getCoreArea] yMin] \
  [expr {round(($message_east - 2) * $dbu)}] [expr {round($message_top * $dbu)}]
set group [odb::dbGroup_create $region message_output]
foreach inst [$block getInsts] {
  if {[string match u_message_out.* [$inst getName]]} { $group addInst $inst }
}
puts "message output region: [llength [$group getInsts]] cells"

save_stage 2_3_pins
