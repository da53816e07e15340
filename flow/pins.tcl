source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_OUT)/2_2_scan.odb

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# The memories' edges, in microns, found by instance name.
proc memory_edges {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  error "no memory matches $pattern"
}

# SAMPLE STREAMS
# West edge, each stream beside the slot buffer that stores it: streams 0
# to 3 along buffers 0 and 1, streams 4 to 7 along buffers 2 and 3. Each
# stream gets an equal stretch of its pair, data bits in order.
set stream_spans [list \
  [list [expr {[lindex [memory_edges *u_slot_buffer_0.*] 1] + 2}] [expr {[lindex [memory_edges *u_slot_buffer_1.*] 3] - 2}]] \
  [list [expr {[lindex [memory_edges *u_slot_buffer_2.*] 1] + 2}] [expr {[lindex [memory_edges *u_slot_buffer_3.*] 3] - 2}]]]
for {set stream 0} {$stream < 8} {incr stream} {
  lassign [lindex $stream_spans [expr {$stream / 4}]] span_low span_high
  set step [expr {($span_high - $span_low) / 4.0}]
  set low [expr {$span_low + ($stream % 4) * $step}]
  set high [expr {$low + $step - 2.0}]
  set pins [concat [list "s_axis_tvalid\[$stream\]" "s_axis_tready\[$stream\]"] \
                   [bus_bits s_axis_tdata [expr {32 * $stream}] [expr {32 * $stream + 31}]]]
  set_io_pin_constraint -pin_names $pins -region [format "left:%.1f-%.1f" $low $high]
}

# MESSAGES
# South edge in the gap between slot buffer 0 and state-metric window 0,
# under the message output registers.
set message_pins [concat [bus_bits m_axis_tdata 0 31] {m_axis_tvalid m_axis_tlast m_axis_tready}]
set message_west [expr {[lindex [memory_edges *u_slot_buffer_0.*] 2] + 2}]
set message_east [expr {[lindex [memory_edges *u_state_metric_0.*] 0] - 2}]
set_io_pin_constraint -pin_names $message_pins -region [format "bottom:%.1f-%.1f" $message_west $message_east]

# NORTH EDGE
# APB, its clock, reset and interrupt over the register block in the
# north-west; the core clock, reset, strobe and scan further east. All stay
# west of the keep-out.
set apb_pins [concat {pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr irq} \
                     [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] [bus_bits apb_prdata 0 31]]
set_io_pin_constraint -pin_names $apb_pins -region top:60-760
set control_pins [concat {clk rst_n slot_strobe scan_en test_mode} [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
set_io_pin_constraint -pin_names $control_pins -region top:800-1560

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

save_stage 2_3_pins
