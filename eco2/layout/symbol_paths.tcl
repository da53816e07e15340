# LAYOUT AND PARASITICS
# A sign-off run's slow parasitics (SYMBOL_SPEF) are read in a session of
# the slow corner alone. Without them the layout is extracted here.
if {[info exists ::env(SYMBOL_SPEF)]} {
  source [file join [file dirname [info script]] .. .. flow views.tcl]
  foreach file $lef_files { read_lef $file }
  foreach file $slow_libraries { read_liberty $file }
  read_db $::env(SYMBOL_DATABASE)
  set ::clock_tree_built 1
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  read_spef $::env(SYMBOL_SPEF)
  read_sdc $::env(FLOW_SDC)
  set corner {}
} else {
  source [file join [file dirname [info script]] .. .. flow load.tcl]
  set ::scan_free 1
  set ::clock_tree_built 1
  load_stage $::env(SYMBOL_DATABASE)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set corner {-corner slow}
}
set block [ord::get_db_block]

# SYMBOL TO LOOP PATHS
# The worst setup path from each symbol bit at the slow corner, with the
# bit's loads, the gates of either change among them, and its wire.
set report [open $::env(SYMBOL_REPORT) w]
puts $report [format "%-10s %5s %11s %8s %8s  %s" bit loads change_gates wire_um slack_ns endpoint]
for {set bit 0} {$bit < 8} {incr bit} {
  set net [$block findNet "u_demod.symbol\\\[$bit\\\]"]
  set change 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} { incr change }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  set register [get_cells "u_demod.symbol\\\[$bit\\\]\$*"]
  set path [find_timing_paths -from $register -path_delay max {*}$corner -group_path_count 1]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $report [format "symbol\[%d\] %5d %11d %8.1f %8.3f  %s" $bit [expr {[llength [$net getITerms]] - 1}] $change $length $slack $endpoint]
}

# COUNT TO SELECT PATHS
# The compare's other side: the worst setup path from each count bit of
# the configuration snapshot, whose spare flop drives the bit's net.
puts $report [format "\n%-10s %5s %11s %8s %8s  %s" count loads change_gates wire_um slack_ns endpoint]
for {set bit 0} {$bit < 5} {incr bit} {
  set net [$block findNet "u_apb_regs.u_core_side.cfg_snapshot\\\[[expr {31 + $bit}]\\\]"]
  set change 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    if {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} { incr change }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  set path [find_timing_paths -from [get_cells $driver] -path_delay max {*}$corner -group_path_count 1]
  puts $report [format "N\[%d\]       %5d %11d %8.1f %8.3f  %s" $bit [expr {[llength [$net getITerms]] - 1}] $change $length \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
