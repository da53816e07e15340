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
# check, less the early clock arrival at the capturing register. The hold is
# the late clock arrival, plus the library's check, less the early data
# path, so that a positive hold keeps the data after the edge, as in the
# models' hold arcs. The clock uncertainty is left out because the models
# leave it to the chip. The resets are bounded by a delay that ignores clock
# latency, so their capture latency is read at the register's clock pin and
# not from the path.
set input_checks {
  setup {delay max roles {setup recovery} clock_arrival arrival_min_rise sign 1}
  hold  {delay min roles {hold removal} clock_arrival arrival_max_rise sign -1}
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  puts $figures [format "input %s %.5f %.5f" $name [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  dict for {check settings} $input_checks {
    dict with settings {}
    foreach transition {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        if {[$end check_role] ni $roles || $clock in {"" NULL}} {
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
        set requirement [expr {$sign * ($path - [get_property $clock_pin $clock_arrival]) + [seconds_to_ns [$end margin]]}]
        if {![dict exists $worst $clock] || $requirement > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $requirement [get_full_name [get_property $end endpoint]]]
        }
      }
      dict for {clock figure} $worst {
        puts $figures [format "%s %s %s %s %.5f %s" $check $name $clock $transition {*}$figure]
      }
    }
  }
}

# OUTPUTS
# The models' clock-to-output arcs carry no delay derate, which the chip's
# timer applies to them, so the outputs are timed with the derates at 1.0.
# The arrival counts from the launching edge at the clock port at time 0,
# the latest for the late arcs and the earliest for the early ones, and the
# load is the port net's whole capacitance, the axis of the models' tables.
# A path under a delay bound that ignores clock latency leaves the
# register's clock pin at time 0. Its launch latency is then read at that
# pin and added, once the path's first arrival plus that latency is found
# to be the register output's own arrival. A path that matches neither way
# is written as unsupported, which fails the check.
foreach bound {-early -late} {
  set_timing_derate $bound -cell_delay 1.0
  set_timing_derate $bound -net_delay 1.0
}
set output_delays {
  delay {delay max sign 1 bound max}
  early {delay min sign -1 bound min}
}
proc register_clock_pin {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] != 1} { return {} }
  foreach candidate [get_pins -of_objects $cells] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return {}
}
proc launch_latency {end bound} {
  set start [get_property $end startpoint]
  set first [get_property [lindex [get_property $end points] 0] arrival]
  set own [list [get_property $start arrival_${bound}_rise] [get_property $start arrival_${bound}_fall]]
  foreach value $own {
    if {abs($value - $first) < 1e-4} { return 0.0 }
  }
  set clock_pin [register_clock_pin $start]
  if {$clock_pin eq ""} { return {} }
  set latency [get_property $clock_pin arrival_${bound}_rise]
  foreach value $own {
    if {abs($value - $first - $latency) < 1e-4} { return $latency }
  }
  return {}
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $figures [format "output %s %.5f" $name [get_property [get_property $port net] capacitance]]
  set timed 0
  dict for {figure settings} $output_delays {
    dict with settings {}
    foreach transition {rise fall} {
      set extreme {}
      foreach end [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1000] {
        set clock [get_name [get_property $end startpoint_clock]]
        set latency [launch_latency $end $bound]
        if {$latency eq ""} {
          puts $figures "unsupported $name $clock $transition launch from [get_full_name [get_property $end startpoint]] matches no clock arrival"
          continue
        }
        set arrival [expr {[get_property [lindex [get_property $end points] end] arrival] + $latency}]
        if {![dict exists $extreme $clock] || $sign * ($arrival - [dict get $extreme $clock]) > 0} {
          dict set extreme $clock $arrival
        }
      }
      dict for {clock arrival} $extreme {
        puts $figures [format "%s %s %s %s %.5f" $figure $name $clock $transition $arrival]
        incr timed
      }
    }
  }
  if {!$timed} {
    puts $figures "constant $name [sta::pin_sim_logic_value [sta::get_port_pin $port]]"
  }
}

puts $figures end
close $figures
