source [file join [file dirname [info script]] .. flow views.tcl]
foreach file $lef_files { read_lef $file }
# One corner's libraries are read, so that no corner's clock arrivals mix
# with another's.
set corner $::env(GRADE_CORNER)
switch $corner {
  slow { set libraries $slow_libraries }
  typ { set libraries $typical_libraries }
  fast { set libraries $fast_libraries }
  default { error "GRADE_CORNER is slow, typ or fast, not $corner" }
}
foreach file $libraries { read_liberty $file }
read_db $::env(GRADE_DATABASE)
if {[info exists ::env(GRADE_VARS)]} {
  foreach pair $::env(GRADE_VARS) {
    lassign [split $pair =] name value
    set ::env($name) $value
  }
}
# The port budgets pick their reference pin from the arrivals as read, so
# the extracted parasitics come before the constraints.
set ::clock_tree_built 1
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
if {[info exists ::env(GRADE_SPEF)] && $::env(GRADE_SPEF) ne ""} {
  read_spef $::env(GRADE_SPEF)
  read_sdc $::env(GRADE_SDC)
} else {
  read_sdc $::env(GRADE_SDC)
  source $::platform/setRC.tcl
  estimate_parasitics -placement
}

set report [expr {[info exists ::env(GRADE_REPORT)] ? [open $::env(GRADE_REPORT) w] : "stdout"}]
set slack_max [expr {[info exists ::env(GRADE_SLACK_MAX)] ? $::env(GRADE_SLACK_MAX) : 0.0}]
set hold [expr {$corner eq "fast"}]
set delay [expr {$hold ? "min" : "max"}]
puts $report "# grade timing: [file tail $::env(GRADE_DATABASE)], $::env(GRADE_SDC), corner $corner, [expr {$hold ? "hold" : "setup"}]"

proc ns {value} { format %.3f $value }
proc pin_name {pin} { get_full_name $pin }
proc clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {$value eq "" ? "nan" : $value}]
}
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return [list "" "" ""] }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]]]
}
proc show {value} { expr {$value eq "" ? "none" : [ns $value]} }

# MEMORY PORTS AND READ-DATA BANKS
# A bank is the set of flops whose D pin a memory's data output drives.
set block [ord::get_db_block]
set ports {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach side {A B} {
    set clock [$inst findITerm ${side}_CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set bank {}
    foreach iterm [$inst getITerms] {
      if {![string match ${side}_DOUT* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D"} { lappend bank [[$load getInst] getName] }
      }
    }
    if {[llength $bank] == 0} continue
    lappend ports [list [$inst getName] $side [lsort -unique $bank]]
  }
}

puts $report "\n## bank (ns): port, macro clock, bank clock earliest and latest, lag, read slack, input slack[expr {$hold ? ", scan-data hold" : ""}]"
foreach port $ports {
  lassign $port macro side bank
  set macro_clock [clock_arrival [get_pins $macro/${side}_CLK]]
  set arrivals {}
  foreach flop $bank { lappend arrivals [clock_arrival [get_pins $flop/CLK]] }
  set arrivals [lsort -real $arrivals]
  set early [lindex $arrivals 0]
  set late [lindex $arrivals end]
  set read [lindex [worst -path_delay $delay -through [get_pins $macro/${side}_DOUT*] -to [get_pins [lmap flop $bank { string cat $flop /D }]]] 0]
  set inputs [get_pins -quiet [lmap name {ADDR* DIN* BM* MEN WEN REN} { string cat $macro / ${side}_ $name }]]
  set input [lindex [worst -path_delay $delay -to $inputs] 0]
  set line [format "%-28s %s %8s %8s %8s %8s %8s %8s" $macro $side [ns $macro_clock] [ns $early] [ns $late] [ns [expr {$early - $macro_clock}]] [show $read] [show $input]]
  if {$hold} {
    set scan [get_pins -quiet [lmap flop $bank { string cat $flop /SCD }]]
    append line [format " %8s" [show [lindex [worst -path_delay min -to $scan] 0]]]
  }
  puts $report "$line   [llength $bank] flops"
}

# LAUNCH PATHS FROM THE READ-DATA BANKS
puts $report "\n## launch (ns): worst slack of paths from each read-data bank"
foreach port $ports {
  lassign $port macro side bank
  lassign [worst -path_delay $delay -from [get_cells $bank]] slack start end
  puts $report [format "%-28s %s %8s  %s" $macro $side [show $slack] $end]
}
set loads [expr {[info exists ::env(GRADE_LOADS)] ? $::env(GRADE_LOADS) : {u_demod.entry* u_search.fifo_data* u_canceller.read_data*}}]
puts $report "\n## loads (ns): worst slack into each named functional load"
foreach pattern $loads {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} { error "no cell matches $pattern" }
  lassign [worst -path_delay $delay -to $cells] slack start end
  puts $report [format "%-28s %8s  %s -> %s" $pattern [show $slack] $start $end]
}

# PORTS
puts $report "\n## ports (ns): worst slack from each input group and to each output group"
foreach {group direction} {s_axis_tdata* in s_axis_tvalid* in slot_strobe in m_axis_tready in apb_p* in
                           s_axis_tready* out m_axis_t* out apb_prdata* out irq out} {
  set ports [expr {$direction eq "in" ? [get_ports -quiet $group -filter "direction == input"] : [get_ports -quiet $group -filter "direction == output"]}]
  if {[llength $ports] == 0} { error "no port matches $group" }
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  lassign [worst -path_delay $delay $side $ports] slack start end
  puts $report [format "%-28s %8s  %s -> %s" $group [show $slack] $start $end]
}

# CORE RESET
puts $report "\n## reset (ns): latest arrival of the core reset at a reset pin"
set sync [get_cells -quiet u_reset_sync_core.sync*]
if {[llength $sync] > 0} {
  set latest 0
  set latest_pin ""
  foreach path [find_timing_paths -path_delay max -from $sync -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set arrival [get_property $path arrival]
    if {$arrival > $latest} { set latest $arrival; set latest_pin [pin_name [get_property $path endpoint]] }
  }
  lassign [worst -path_delay max -from $sync] slack start end
  puts $report [format "latest %s at %s; worst slack %s at %s" [ns $latest] $latest_pin [show $slack] $end]
}

# ENDPOINTS BY CLASS
# A class is the endpoint's first two levels of hierarchy and whether the
# path starts at a memory.
puts $report "\n## endpoints: slack below [format %.3f $slack_max] ns, by class (count, worst, one endpoint)"
set classes {}
foreach path [find_timing_paths -path_delay $delay -slack_max $slack_max -group_path_count 1000000 -endpoint_path_count 1] {
  set end [pin_name [get_property $path endpoint]]
  set start [pin_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set parts [split [lindex [split $end /] 0] .]
  set unit [join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] .]
  regsub {\[[0-9]+\]} $unit {[*]} unit
  regsub {\$.*} $unit {} unit
  set from_memory [expr {[regexp {/[AB]_DOUT} $start] ? "memory" : "logic"}]
  set key "$unit ($from_memory)"
  if {![dict exists $classes $key]} { dict set classes $key [list 0 1 ""] }
  lassign [dict get $classes $key] count least example
  incr count
  if {$slack < $least} { set least $slack; set example "$start -> $end" }
  dict set classes $key [list $count $least $example]
}
set total 0
foreach key [lsort [dict keys $classes]] {
  lassign [dict get $classes $key] count least example
  incr total $count
  puts $report [format "%-44s %5d %8s  %s" $key $count [ns $least] $example]
}
puts $report "total $total endpoints"
if {$report ne "stdout"} { close $report }
