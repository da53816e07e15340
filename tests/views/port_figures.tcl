# LIBRARIES AND LAYOUT
source [file join [file dirname [info script]] .. .. flow views.tcl]
set corner $::env(CHECK_CORNER)
set libraries [dict get [list slow $slow_libraries typ $typical_libraries fast $fast_libraries] $corner]

foreach file $lef_files { read_lef $file }
foreach file $libraries { read_liberty $file }
read_db $::env(CHECK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set figures [open $::env(CHECK_FIGURES) w]
puts $figures "corner $corner"

# CLOCKS
set clock_ports {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  lappend clock_ports [get_full_name $source]
  puts $figures [format "clock %s %s %.5f" [get_name $clock] [get_full_name $source] [get_property $source slew_max_rise]]
}

proc seconds_to_ns {value} { expr {$value * 1e9} }

# INPUTS
# The setup at the port is the data path from the port, plus the library's
# check, less the early clock arrival at the capturing register. The clock
# uncertainty is left out because the models leave it to the chip. The
# resets are bounded by a delay that ignores clock latency, so their
# capture latency is read at the register's clock pin and not from the path.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  puts $figures [format "input %s %.5f %.5f" $name [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  foreach transition {rise fall} {
    set worst {}
    foreach end [find_timing_paths -${transition}_from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set clock [get_property $end endpoint_clock]
      if {[$end check_role] ni {setup recovery} || $clock in {"" NULL}} {
        puts $figures "unclocked $name $transition [get_full_name [get_property $end endpoint]]"
        continue
      }
      set clock [get_name $clock]
      set clock_pin [get_property $end endpoint_clock_pin]
      set edge [$end target_clk_edge]
      if {$edge ne "NULL" && [$edge transition] ne "^"} {
        puts $figures "unsupported $name $clock $transition falling-edge capture at [get_full_name $clock_pin]"
        continue
      }
      set points [get_property $end points]
      set path [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set setup [expr {$path + [seconds_to_ns [$end margin]] - [get_property $clock_pin arrival_min_rise]}]
      if {![dict exists $worst $clock] || $setup > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $setup [get_full_name [get_property $end endpoint]]]
      }
    }
    dict for {clock figure} $worst {
      puts $figures [format "setup %s %s %s %.5f %s" $name $clock $transition {*}$figure]
    }
  }
}

# OUTPUTS
# The models' clock-to-output arcs carry no delay derate, which the chip's
# timer applies to them, so the outputs are timed with the late derates at
# 1.0. The arrival counts from the launching edge at time 0, and the load
# is the port net's whole capacitance, the axis of the models' tables.
set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $figures [format "output %s %.5f" $name [get_property [get_property $port net] capacitance]]
  set timed 0
  foreach transition {rise fall} {
    set latest {}
    foreach end [find_timing_paths -${transition}_to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
      set clock [get_name [get_property $end startpoint_clock]]
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} { dict set latest $clock $arrival }
    }
    dict for {clock arrival} $latest {
      puts $figures [format "delay %s %s %s %.5f" $name $clock $transition $arrival]
      incr timed
    }
  }
  if {!$timed} {
    puts $figures "constant $name [sta::pin_sim_logic_value [sta::get_port_pin $port]]"
  }
}

puts $figures end
close $figures
