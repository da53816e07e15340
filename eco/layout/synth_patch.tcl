source [file join [file dirname [info script]] .. .. flow load.tcl]

# The same patch on the base revision's synthesized netlist, for the
# sign-off equivalence check, which compares the final netlist with it.
read_verilog $::env(ECO_SYNTH_BASE)
link_design asmrx
source [file join [file dirname [info script]] gain_drop.tcl]
write_verilog $::env(FLOW_OUT)/eco_synth.v
