source [file join [file dirname [info script]] .. .. flow load.tcl]
set ::scan_free 1
set ::clock_tree_built 1
load_stage $::env(ECO_BASE)

# The net finder reads the base as a netlist.
write_verilog $::env(FLOW_OUT)/eco_0_base.v
