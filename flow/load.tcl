# LIBRARIES
source [file join [file dirname [info script]] views.tcl]
foreach file $lef_files { read_lef $file }

# Setup is repaired at the slow corner and hold at the fast one.
define_corners slow fast
foreach file $slow_libraries { read_liberty -corner slow $file }
foreach file $fast_libraries { read_liberty -corner fast $file }

# METAL5 STRAPS
# Shared by the floorplan, which lines the memories up with them, and the
# grid. A VDD strap centre lies 7 rows above the core edge and every 14
# rows, which lines the straps up with slot buffer 0 one row above the
# core's south edge.
set row_height 3.78
set strap_pitch [expr {14 * $row_height}]
set first_vdd_strap [expr {11.34 + 7 * $row_height}]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Signals and clocks route on Metal2 to Metal5; Metal1 holds the cells'
# pins and TopMetal1 and TopMetal2 carry no signal. A stage that sets
# ::clock_tree_built or ::scan_free before this reads the constraints
# accordingly.
proc load_stage {checkpoint} {
  read_db $checkpoint
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc save_stage {name} {
  set out $::env(FLOW_OUT)
  write_db $out/$name.odb
  write_def $out/$name.def
}

# SAMPLE INPUT HOLD
# The adjacent channelizer's hold budget on the sample inputs is 0 ns, and
# the chip keeps it only as well as the block's margin allows. Hold repair
# therefore sees the sample inputs 0.1 ns earlier than the budget says, so
# that they keep about 0.2 ns where the repair margin alone left 0.12. The
# stage reads its constraints again after the repair, and estimates the
# wires again, since the output loads are timed wrongly until then.
proc repair_hold_with_sample_margin {margin estimate} {
  set_input_delay {*}[at_mean_arrival clk] -min -0.1 [get_ports {s_axis_tdata[*] s_axis_tvalid[*]}]
  repair_timing -hold -hold_margin $margin
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -$estimate
}
