source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage $::env(VIEW_DATABASE)
# The constraints are written as the timer reads them on the final layout,
# so that the hand-off SDC needs no file of this project.
write_sdc -digits 4 $::env(VIEW_SDC)
