source [file join [file dirname [info script]] .. .. flow load.tcl]
set ::scan_free 1
set ::clock_tree_built 1
load_stage $::env(ECO2_DATABASE)
set block [ord::get_db_block]

# SPARE COUNT
# A spare is free while every input is on a spare tie net and its output
# drives nothing but, for a flop, the next scan data pin.
proc free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$pin in {CLK SCE SCD RESET_B}} continue
      if {![regexp {^spare_\w+_tie[01]_\d+_net$} [$net getName]]} { return 0 }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        if {[[$load getMTerm] getName] ne "SCD"} { return 0 }
      }
    }
  }
  return 1
}

set counts [dict create]
set states {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} continue
  if {[string match tie* $kind]} continue
  set state [expr {[free $inst] ? "left" : "used"}]
  dict incr counts "$group $kind placed"
  dict incr counts "$group $kind $state"
  lappend states "[$inst getName] $group $kind $state"
}

# Each spare's state, for the layout picture.
if {[info exists ::env(ECO2_STATES)]} {
  set file [open $::env(ECO2_STATES) w]
  puts $file [join $states \n]
  close $file
}

set report [open $::env(ECO2_COUNT) w]
puts $report [format "%-10s %-6s %6s %6s %6s" group kind placed used left]
foreach group {symbol loop snapshot registers holding} {
  set kinds {}
  foreach key [dict keys $counts "$group *"] { lappend kinds [lindex $key 1] }
  foreach kind [lsort -unique $kinds] {
    set line [list $group $kind]
    foreach state {placed used left} {
      lappend line [expr {[dict exists $counts "$group $kind $state"] ? [dict get $counts "$group $kind $state"] : 0}]
    }
    puts $report [format "%-10s %-6s %6s %6s %6s" {*}$line]
  }
}

# FOUND NETS
# Each net that the net finder returned, with its polarity and load count.
if {[info exists ::env(ECO2_FOUND)]} {
  source $::env(ECO2_FOUND)
  foreach key [lsort [array names eco2_net]] {
    foreach candidate $eco2_net($key) {
      lassign $candidate name level
      set net [$block findNet $name]
      set loads [expr {$net eq "NULL" ? "missing" : [llength [$net getITerms]] - 1}]
      puts $report [format "net %-12s %-24s polarity %d  loads %s" $key $name $level $loads]
    }
    if {![llength $eco2_net($key)]} { puts $report [format "net %-12s none" $key] }
  }
}
close $report
