set block [ord::get_db_block]
set db [ord::get_db]
set eco_touched [dict create]
set eco_used [dict create]
set eco_new_cells {}

# Synthesis names no net between registers, so the nets that the patch
# reads come from eco_net, which the net finder writes from the base
# netlist by function.
source $::env(ECO_FOUND)

# Spare flops by group, and the register of each group whose clock and
# reset a new flop copies
set spare_flops [dict create loop {} symbol {} snapshot {} registers {} holding {}]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\w+)_flop_\d+$} [$inst getName] -> group]} { dict lappend spare_flops $group $inst }
}
# The synthesized netlist has no spares and no placement, so every cell is
# new there. That copy is the reference of the sign-off equivalence check.
set placed [expr {[llength [dict get $spare_flops loop]] > 0}]
set flop_anchor {
  loop      u_demod.proportional_select[0]
  symbol    u_demod.symbol[0]
  snapshot  u_apb_regs.u_core_side.cfg_snapshot[0]
  registers u_apb_regs.kp_select[0]
  holding   u_apb_regs.cfg_holding[0]
}

proc touch {net} {
  dict set ::eco_touched [$net getName] $net
  return $net
}

# The database keeps the netlist's escaped names, brackets and all.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc base_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [escaped $name]] }
  if {$net eq "NULL"} { error "patch: no net $name" }
  return $net
}

# An input port reaches logic only through the base's port buffer, so the
# patch reads the buffer's output. The synthesized netlist has none yet.
proc port_net {name} {
  set best ""
  foreach iterm [[base_net $name] getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[[$iterm getInst] findITerm X] getNet]
    if {$best eq "" || [load_count $output] < [load_count $best]} { set best $output }
  }
  if {$best eq ""} { return [base_net $name] }
  return $best
}

proc register_cell {register} {
  set prefix [escaped $register]\$
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { return $inst }
  }
  error "patch: no register $register"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Connects a pin to a net in place of what it had.
proc drive {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [touch $net]
}

# A gate of the given cell, taken from the group's spares while they last
# and otherwise placed new beside the driver of 'near'. Returns its output
# net.
proc gate {cell group name pins {near ""}} {
  set master [$::db findMaster sg13g2_$cell]
  set kind [lindex [split $cell _] 0]
  set inst ""
  for {set index 0} {[set spare [$::block findInst spare_${group}_${kind}_$index]] ne "NULL"} {incr index} {
    if {[$spare getMaster] eq $master && ![dict exists $::eco_used $spare]} {
      set inst $spare
      break
    }
  }
  if {$inst eq ""} {
    set inst [odb::dbInst_create $::block $master eco_cell_$name]
    set anchor [expr {$near eq "" ? "" : [driver_of $near]}]
    if {$anchor eq ""} { set anchor [register_cell [dict get $::flop_anchor $group]] }
    if {$::placed} {
      $inst setLocation {*}[$anchor getLocation]
      $inst setPlacementStatus PLACED
    }
    lappend ::eco_new_cells $inst
  }
  dict set ::eco_used $inst 1
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    drive $inst $pin $net
  }
  set output [odb::dbNet_create $::block eco_$name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  return [touch $output]
}

# A spare flop of the group becomes the named register. The cell keeps its
# name, so that the frozen placement and clock tree still find it, and its
# output net takes the register's name. Its clock, scan input and scan
# enable stay as the spares stage and the stitch left them. Without a
# spare, a new flop copies the clock, reset and scan pins of the group's
# anchor register.
proc flop {group register} {
  set inst ""
  foreach candidate [dict get $::spare_flops $group] {
    if {![dict exists $::eco_used $candidate]} { set inst $candidate; break }
  }
  if {$inst eq ""} {
    set anchor [register_cell [dict get $::flop_anchor $group]]
    set inst [odb::dbInst_create $::block [$anchor getMaster] "[escaped $register]\$_DFFE_PP_"]
    foreach pin {CLK RESET_B SCE SCD} {
      set iterm [$anchor findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { [$inst findITerm $pin] connect [$iterm getNet] }
    }
    [$inst findITerm Q] connect [odb::dbNet_create $::block [escaped $register]]
    if {$::placed} {
      $inst setLocation {*}[$anchor getLocation]
      $inst setPlacementStatus PLACED
    }
    lappend ::eco_new_cells $inst
  } else {
    [[$inst findITerm Q] getNet] rename [escaped $register]
  }
  dict set ::eco_used $inst 1
  touch [[$inst findITerm Q] getNet]
  return $inst
}

proc output_of {inst} {
  return [[$inst findITerm Q] getNet]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# A found net in the wanted polarity, the one with the fewest loads at the
# time of the call, so that the patch's loads spread over the base's
# copies. An inverter makes it where the base has only the other polarity.
proc found_net {key polarity {group registers}} {
  if {[info exists ::eco_inverse($key,$polarity)]} { return $::eco_inverse($key,$polarity) }
  set best ""
  foreach candidate $::eco_net($key) {
    lassign $candidate name level
    if {$level != $polarity} continue
    set net [base_net $name]
    if {$best eq "" || [load_count $net] < [load_count $best]} { set best $net }
  }
  if {$best ne ""} { return $best }
  set source [base_net [lindex $::eco_net($key) 0 0]]
  set ::eco_inverse($key,$polarity) [gate inv_1 $group invert_[string map {, _} $key] [list A $source] $source]
  return $::eco_inverse($key,$polarity)
}

# NEW REGISTERS
for {set bit 0} {$bit < 5} {incr bit} {
  set count($bit) [flop registers "u_apb_regs.drop_count\[$bit\]"]
  set holding($bit) [flop holding "u_apb_regs.cfg_holding\[[expr {31 + $bit}]\]"]
  set snapshot($bit) [flop snapshot "u_apb_regs.u_core_side.cfg_snapshot\[[expr {31 + $bit}]\]"]
}
set drop [flop loop u_demod.gain_drop]

# LOOP REGISTER FIELD
# drop_count is written with LOOP and cleared while the APB side is in
# reset, as kp_select and ki_select are.
for {set bit 0} {$bit < 5} {incr bit} {
  set data [port_net "apb_pwdata\[[expr {$bit + 8}]\]"]
  set written [gate mux2_1 registers count_write_$bit [list A0 [output_of $count($bit)] A1 $data S [found_net loop_write 1]]]
  drive $count($bit) D [gate and2_1 registers count_clear_$bit [list A $written B [found_net apb_reset_n 1]]]
}

# LOOP READ PATH
# Read data is registered in the setup phase of an aligned LOOP access;
# an and-or gate in front of each read-data register adds the field.
set aligned [gate nor2_1 registers loop_aligned [list A [port_net "apb_paddr\[0\]"] B [port_net "apb_paddr\[1\]"]]]
set loop_address [gate and2_1 registers loop_address [list A [found_net loop_word 1] B $aligned]]
set loop_idle [gate nand2_1 registers loop_idle [list A $loop_address B [found_net apb_reset_n 1]]]
set loop_read [gate nor2_1 registers loop_read [list A $loop_idle B [found_net setup_phase 0]]]
for {set bit 0} {$bit < 5} {incr bit} {
  set read_register [register_cell "u_apb_regs.apb_prdata\[[expr {$bit + 8}]\]"]
  set base_data [[$read_register findITerm D] getNet]
  drive $read_register D [gate a21o_1 registers read_count_$bit [list A1 $loop_read A2 [output_of $count($bit)] B1 $base_data]]
}

# SNAPSHOT TRANSFER
# The holding register copies the count with the other fields, and the
# core's copy takes it at the accepted acknowledge, cleared by the core
# reset like the snapshot's other bits.
for {set bit 0} {$bit < 5} {incr bit} {
  set copy [found_net cfg_copy 1 holding]
  drive $holding($bit) D [gate mux2_1 holding hold_count_$bit [list A0 [output_of $holding($bit)] A1 [output_of $count($bit)] S $copy]]
  set accept [found_net cfg_accept 1 snapshot]
  drive $snapshot($bit) D [gate mux2_1 snapshot take_count_$bit [list A0 [output_of $snapshot($bit)] A1 [output_of $holding($bit)] S $accept]]
  drive $snapshot($bit) RESET_B [found_net core_reset_n 1 snapshot]
}

# DROP FLAG AND GAIN STEP
# The flag is set in the first cycle in which the symbol counter holds
# 32 + count with a count other than 0, and cleared with the load of the
# gain selects at start. In the cycle that sets it, both selects step up
# by 2, which shifts each loop term two more places from then on.
for {set bit 0} {$bit < 8} {incr bit} {
  set symbol($bit) [output_of [register_cell "u_demod.symbol\[$bit\]"]]
}
for {set bit 0} {$bit < 5} {incr bit} {
  set equal($bit) [gate xnor2_1 symbol symbol_equal_$bit [list A $symbol($bit) B [output_of $snapshot($bit)]]]
}
set upper_low [gate nor2_1 symbol symbol_upper_low [list A $symbol(7) B $symbol(6)]]
set upper [gate and2_1 symbol symbol_upper [list A $upper_low B $symbol(5)]]
set equal_low [gate and2_1 symbol symbol_equal_low [list A $equal(0) B $equal(1)]]
set equal_middle [gate and2_1 symbol symbol_equal_middle [list A $equal(2) B $equal(3)]]
set equal_high [gate and2_1 symbol symbol_equal_high [list A $equal(4) B $upper]]
set count_low [gate or2_1 symbol count_low [list A [output_of $snapshot(0)] B [output_of $snapshot(1)]]]
set count_middle [gate or2_1 symbol count_middle [list A [output_of $snapshot(2)] B [output_of $snapshot(3)]]]
set count_lower [gate or2_1 symbol count_lower [list A $count_low B $count_middle]]
set count_set [gate or2_1 symbol count_set [list A $count_lower B [output_of $snapshot(4)]]]
set match_low [gate and2_1 symbol match_low [list A $equal_low B $equal_middle]]
set match_high [gate and2_1 symbol match_high [list A $equal_high B $count_set]]
set match [gate and2_1 symbol match [list A $match_low B $match_high]]
set drop_held [gate nor2_1 loop drop_held [list A $match B [output_of $drop]]]
drive $drop D [gate nor2_1 loop drop_next [list A [found_net select_load 1 loop] B $drop_held]]

# The load at start takes precedence over the step. Each select's D gains
# the carries of an add of 2 on bits 3:1.
set step_free [gate nor2_1 loop step_free [list A [output_of $drop] B [found_net select_load 1 loop]]]
set step [gate and2_1 loop step [list A $match B $step_free]]
foreach select {proportional_select integral_select} {
  for {set bit 1} {$bit < 4} {incr bit} {
    set cell($bit) [register_cell "u_demod.$select\[$bit\]"]
  }
  set carry(1) $step
  set carry(2) [gate and2_1 loop ${select}_carry_2 [list A $step B [output_of $cell(1)]]]
  set carry(3) [gate and2_1 loop ${select}_carry_3 [list A $carry(2) B [output_of $cell(2)]]]
  for {set bit 1} {$bit < 4} {incr bit} {
    set base_data [[$cell($bit) findITerm D] getNet]
    drive $cell($bit) D [gate xor2_1 loop ${select}_next_$bit [list A $base_data B $carry($bit)]]
  }
}

# FANOUT
# A net that the patch takes past the library's fanout limit of 8 gets a
# new buffer, which takes the patch's loads and then the base loads with
# the most setup slack until the net is within the limit.
if {$placed} { estimate_parasitics -placement }
set relieved 0
foreach net [dict values $eco_touched] {
  if {!$placed || [load_count $net] <= 8} continue
  set patch_loads {}
  set base_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $eco_used $inst] || [lsearch -exact $eco_new_cells $inst] >= 0} {
      lappend patch_loads $iterm
    } else {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {![string is double -strict $slack]} { set slack 1e9 }
      lappend base_loads [list $slack $iterm]
    }
  }
  set moved $patch_loads
  set excess [expr {[load_count $net] + 1 - 8 - [llength $patch_loads]}]
  foreach entry [lrange [lsort -real -decreasing -index 0 $base_loads] 0 [expr {$excess - 1}]] {
    lappend moved [lindex $entry 1]
  }
  set group registers
  foreach iterm $patch_loads { regexp {^spare_([a-z]+)_} [[$iterm getInst] getName] -> group }
  set buffered [gate buf_1 $group fanout_[incr relieved] [list A $net] $net]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $buffered
  }
}

puts "patch: [dict size $eco_used] cells used, [llength $eco_new_cells] of them new, [dict size $eco_touched] nets touched"
