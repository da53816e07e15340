source [file join [file dirname [info script]] .. .. flow load.tcl]

# The same change on the first change's patched synthesis, the middle of
# the equivalence chain.
read_verilog $::env(ECO2_SYNTH_BASE)
link_design asmrx
source [file join [file dirname [info script]] group_count.tcl]
write_verilog $::env(FLOW_OUT)/eco2_synth.v
