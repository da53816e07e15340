set read_margin 0.25    ;# ns, placement estimate at the slow corner
set input_margin 0.4
set lead_limit 0.3      ;# beyond the common lead
set launch_margin 0.4
set max_stages 3
set delay_cell sg13g2_dlygate4sd1_1

proc pin_list {insts pin} {
  get_pins [lmap inst $insts { string cat [$inst getName] / $pin }]
}

proc worst_slack {args} {
  set paths [find_timing_paths -corner slow -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return 1e3 }
  get_property [lindex $paths 0] slack
}

# Memory ports with their read-data banks, the flops whose D pin a data
# output drives
proc read_ports {} {
  set ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach side {A B} {
      set clock [$inst findITerm ${side}_CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      set bank {}
      foreach iterm [$inst getITerms] {
        if {![string match ${side}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "D"} { dict set bank [$load getInst] 1 }
        }
      }
      if {[dict size $bank] > 0} { lappend ports [list $inst $side [dict keys $bank]] }
    }
  }
  return $ports
}

proc read_slack {memory side bank} {
  worst_slack -through [get_pins [$memory getName]/${side}_DOUT*] -to [pin_list $bank D]
}

proc input_slack {memory side} {
  set name [$memory getName]
  worst_slack -to [get_pins -quiet [lmap pin {ADDR* DIN* BM* MEN WEN REN} { string cat $name / ${side}_ $pin }]]
}

proc launch_slack {bank} {
  worst_slack -from [get_cells [lmap inst $bank { $inst getName }]]
}

proc bank_lag {memory side bank} {
  set macro_clock [arrival [$memory findITerm ${side}_CLK]]
  set earliest 1e3
  foreach flop $bank { set earliest [expr {min($earliest, [arrival [$flop findITerm CLK]])}] }
  expr {$earliest - $macro_clock}
}

# The one clock gate above the bank, which must clock nothing else
proc bank_gate {bank} {
  set gates {}
  foreach flop $bank {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
      set driver [[driver_of $net] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    dict set gates $driver 1
  }
  if {[dict size $gates] != 1} { return "" }
  set gate [lindex [dict keys $gates] 0]
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} { return "" }
  set members {}
  foreach flop $bank { dict set members $flop 1 }
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {![dict exists $members $inst]} {
        return ""
      }
    }
  }
  return $gate
}

proc port_figures {memory side bank} {
  format "lag %.3f, read %.3f, launch %.3f, input %.3f ns" [bank_lag $memory $side $bank] \
    [read_slack $memory $side $bank] [launch_slack $bank] [input_slack $memory $side]
}

# READ SKEW
# At 144 MHz a slot buffer's access time (6.4 to 6.8 ns at the slow
# corner) leaves its read-data register short whatever the data path, so
# each read that misses read_margin gets a designed skew.
estimate_parasitics -placement
set skewed {}
foreach port [read_ports] {
  lassign $port memory side bank
  set name "[$memory getName]/$side"
  set read [read_slack $memory $side $bank]
  if {$read >= $read_margin} {
    puts [format "read skew: %s needs none: %s" $name [port_figures $memory $side $bank]]
    continue
  }
  set before [port_figures $memory $side $bank]

  # Earlier memory clock
  set room [expr {min($lead_limit, [input_slack $memory $side] - $input_margin, $read_margin - $read)}]
  set led 0
  if {$room > 0.05} {
    set led [lead_memory_clock [$memory findITerm ${side}_CLK] $room]
    estimate_parasitics -placement
    set read [read_slack $memory $side $bank]
  }

  # Later read-data bank
  # A delay cell keeps about 0.44 of its slow delay at the fast corner, so
  # the delayed banks' scan data pins lose hold there. The hold repair that
  # follows buffers those nets.
  set stages 0
  if {$read < $read_margin} {
    set gate [bank_gate $bank]
    if {$gate eq ""} { error "read skew: the read-data bank of $name has no clock gate of its own" }
    while {$read < $read_margin && $stages < $max_stages && [launch_slack $bank] > $launch_margin} {
      set stage_name "read_skew_[regsub -all {[^A-Za-z0-9]} $name _]_$stages"
      set cell [insert_buffer -buffer_cell $delay_cell -net [[$gate findITerm GCLK] getNet] \
                  -buffer_name $stage_name -net_name ${stage_name}_net]
      set_dont_touch [get_cells [$cell getName]]
      incr stages
      estimate_parasitics -placement
      set read [read_slack $memory $side $bank]
    }
  }
  lappend skewed $name
  puts [format "read skew: %s, lead moved %d, %d delay stages; before: %s; after: %s" \
          $name $led $stages $before [port_figures $memory $side $bank]]
  if {$read < $read_margin} {
    puts [format "read skew: %s still short by %.3f ns" $name [expr {$read_margin - $read}]]
  }
}
puts "read skew: [llength $skewed] memory ports skewed"
