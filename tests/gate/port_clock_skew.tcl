source [file join [file dirname [info script]] .. .. flow load.tcl]
load_stage $::env(CHECK_DATABASE)
set_propagated_clock [all_clocks]

set report [open $::env(SKEW_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

# PARASITICS
# A routed database is extracted and an earlier one gets placement
# estimates. Either way the figures guide the tree and do not replace the
# sign-off timing.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  say "parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  say "parasitics estimated from placement"
}
say ""

set passed 0
set failed 0
proc check {ok text} {
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
    say "FAIL $text"
  }
}

# CLOCK NETWORK
# Without buffers between the clock port and the registers there is no
# tree yet, and the arrivals mean nothing.
say [format "%-6s %7s %8s %10s %12s" clock sinks buffers inverters "clock gates"]
foreach clock {clk pclk} {
  set counts {sinks 0 buffers 0 inverters 0 gates 0}
  foreach cell [get_fanout -from [get_ports $clock] -only_cells] {
    if {[get_full_name $cell] eq ""} continue
    if {[get_property $cell is_buffer]} { dict incr counts buffers }
    if {[get_property $cell is_inverter]} { dict incr counts inverters }
    if {[get_property $cell is_clock_gate]} { dict incr counts gates }
    if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} { dict incr counts sinks }
  }
  say [format "%-6s %7d %8d %10d %12d" $clock {*}[dict values $counts]]
  check [expr {[dict get $counts buffers] + [dict get $counts inverters] > 0}] "$clock has no clock tree"
}

# ARRIVAL AT EVERY REGISTER
# Rising-edge arrival at each flop's clock pin, early and late, in each
# scene. The memories are left out, because their clock pins may lead the
# register tree on purpose.
proc arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set scenes {slow fast}
foreach clock {clk pclk} {
  set period($clock) [get_property [get_clocks $clock] period]
  foreach scene $scenes {
    set sum 0.0
    set count 0
    set earliest 1e9
    set latest -1e9
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [get_property $pin instance]
      if {[get_property $inst is_macro] || [get_property $inst is_memory]} continue
      set times [arrival $pin $scene $clock]
      if {![llength $times]} continue
      lassign $times early late
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
    set mean($clock,$scene) [expr {$count ? $sum / $count : 0.0}]
    set insertion($clock,$scene) [list $count $earliest $mean($clock,$scene) $latest]
  }
}

say ""
say [format "%-6s %-6s %9s %9s %9s %9s %9s" clock scene registers earliest mean latest spread]
foreach clock {clk pclk} {
  foreach scene $scenes {
    lassign $insertion($clock,$scene) count earliest middle latest
    say [format "%-6s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $scene $count $earliest $middle $latest [expr {$latest - $earliest}]]
  }
}

# PORT REGISTERS
# The registers that an input reaches first, or that drive an output,
# by interface. apb_pready is a constant and has none.
set interfaces {
  samples   clk  {s_axis_tdata* s_axis_tvalid*}  {s_axis_tready*}
  strobe    clk  {slot_strobe}                   {}
  messages  clk  {m_axis_tready}                 {m_axis_tdata* m_axis_tvalid m_axis_tlast}
  apb       pclk {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}  {apb_prdata* apb_pslverr irq}
}

say ""
say [format "%-9s %-5s %-6s %9s %9s %9s %9s %9s %8s" interface clock scene registers mean earliest latest offset "% period"]
foreach {interface clock inputs outputs} $interfaces {
  set pins {}
  foreach pattern $inputs {
    foreach port [get_ports $pattern] {
      foreach end [get_fanout -from $port -endpoints_only -flat] {
        set inst [get_property $end instance]
        if {$inst eq "" || ![get_property $inst is_sequential]} continue
        set pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
        if {[llength $pin]} { dict set pins [get_full_name $pin] $pin }
      }
    }
  }
  foreach pattern $outputs {
    foreach port [get_ports $pattern] {
      foreach start [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} { dict set pins [get_full_name $start] $start }
      }
    }
  }
  check [expr {[dict size $pins] > 0}] "no port registers found for $interface"

  foreach scene $scenes {
    set earliest 1e9
    set latest -1e9
    set offset 0.0
    dict for {name pin} $pins {
      set times [arrival $pin $scene $clock]
      if {![llength $times]} continue
      lassign $times early late
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
      foreach time $times {
        set offset [expr {max($offset, abs($time - $mean($clock,$scene)))}]
      }
    }
    say [format "%-9s %-5s %-6s %9d %9.3f %9.3f %9.3f %9.3f %8.1f" $interface $clock $scene [dict size $pins] \
      $mean($clock,$scene) $earliest $latest $offset [expr {100.0 * $offset / $period($clock)}]]
  }
}

say ""
say "$passed passed, $failed failed"
close $report
if {$failed} { exit 1 }
