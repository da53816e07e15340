source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage $::env(FLOW_OUT)/5_route.odb

# CHECKS
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# VIEWS
# The database and DEF come first, before any extraction, and the
# netlist follows for the equivalence and gate simulations.
save_stage 6_final
write_verilog $::env(FLOW_OUT)/6_final.v
