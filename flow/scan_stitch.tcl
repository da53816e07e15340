source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_OUT)/3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]

# SPARE CELLS
# Placed before the stitch so that the spare flops join the chains.
source [file join [file dirname [info script]] spares.tcl]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin leads back to,
# through clock gates and buffers.
proc clock_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk pclk}} { error "[$inst getName] is clocked from '$domain'" }
  dict set domain_of $inst $domain
  lappend flops $inst
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on a flop whose data comes from the other domain or
# on the first stage of a reset synchronizer, because its output would then
# reach the scan output without a second stage.
set first_stage {}
foreach inst $flops {
  set data [[$inst findITerm D] getNet]
  set source [expr {$data eq "NULL" ? "" : [driver_of $data]}]
  if {$source ne "" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    dict set first_stage $inst 1
  }
  if {[string match *.meta* [$inst getName]]} { dict set first_stage $inst 1 }
}

# ORDER BY LOCATION
# Flops are taken in 60 um bands from north to south, west to east in one
# band and east to west in the next, then cut into equal chains: 0 to 6 on
# clk, 7 on pclk.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int((1440000 - $y) / 60000)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set core_flops [serpentine [lmap inst $flops { expr {[dict get $domain_of $inst] eq "clk" ? $inst : [continue]} }]]
set apb_flops [serpentine [lmap inst $flops { expr {[dict get $domain_of $inst] eq "pclk" ? $inst : [continue]} }]]
set chains {}
set core_chains 7
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains $apb_flops

# STITCH
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# The constant that synthesis drove to a scan output, through port buffers
# and a tie cell, goes once nothing reads it.
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs { remove_unread $input }
}

# An AND gate of the scan enable and a net, placed 20 um inside the die
# from the pin; it drives a new net, which it returns.
proc scan_gate {port name net} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $name]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [$block findNet scan_en]
  set gated [odb::dbNet_create $block "${name}_net"]
  [$gate findITerm X] connect $gated
  set pin [$port getBBox]
  $gate setLocation [$pin xMin] [expr {[$pin yMin] - 20000}]
  $gate setPlacementStatus PLACED
  return $gated
}

set report [open $::env(FLOW_OUT)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]
  if {![llength $members]} { error "scan chain $chain is empty" }

  # Move a synchronizer first stage off the end of the chain.
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [dict exists $first_stage [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-1] $end-1 [lindex $members end]]
    incr end -1
  }
  if {[dict exists $first_stage [lindex $members end]]} { error "scan chain $chain ends on a synchronizer" }

  # Each scan port passes an AND gate with the scan enable at its pin, so
  # that functional mode sees a constant at the first scan data pin and at
  # the scan output.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set net [scan_gate $scan_in "scan_in_gate_$chain" $net]
  foreach inst $members {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set constant [$scan_out getNet]
  $scan_out disconnect
  remove_unread $constant
  set gated [scan_gate $scan_out "scan_out_gate_$chain" $net]

  # A buffer drives the pin itself, as at every other output.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  set driven [odb::dbNet_create $block "scan_out_buffer_${chain}_net"]
  [$buffer findITerm X] connect $driven
  set pin [$scan_out getBBox]
  $buffer setLocation [$pin xMin] [expr {[$pin yMin] - 30000}]
  $buffer setPlacementStatus PLACED
  $scan_out connect $driven
  puts $report "chain $chain [dict get $domain_of [lindex $members 0]] [llength $members] [lmap inst $members { $inst getName }]"
}
close $report

puts "scan: [llength $flops] flops in 8 chains of [lmap members $chains { llength $members }]"

save_stage 3_2_scan_stitch
