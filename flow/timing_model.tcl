source [file join [file dirname [info script]] views.tcl]
# Only the view's corner is loaded, because with several corners every view
# would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict get [list slow $slow_libraries typ $typical_libraries fast $fast_libraries] $corner]

foreach file $lef_files { read_lef $file }
foreach file $libraries { read_liberty $file }
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# The functional models keep the library name asmrx_CORNER, the other
# modes' models name their mode as well.
set library asmrx_$corner
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne "func"} {
  set library asmrx_$::env(VIEW_MODE)_$corner
}
write_timing_model -library_name $library -cell_name asmrx $::env(VIEW_LIBERTY)
