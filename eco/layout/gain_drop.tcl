# GAIN-DROP PATCH
# The logic of the gain-drop change, built by hand from spare cells and a
# few new ones. Synthesis names no net between registers, so the nets that
# the patch reads or cuts come from eco_net and eco_cut, which the net
# finder writes from the base netlist by function.

set block [ord::get_db_block]
set db [ord::get_db]
set eco_touched [dict create]
set eco_used [dict create]
set eco_new_cells {}

source $::env(ECO_FOUND)

# Spare flops by group, listed before any of them is renamed.
set spare_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\w+)_flop_\d+$} [$inst getName] -> group]} { dict lappend spare_flops $group $inst }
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
    set inst [odb::dbInst_create $::block $master eco_$name]
    set anchor [expr {$near eq "" ? "" : [driver_of $near]}]
    if {$anchor eq ""} { set anchor [lindex [dict get $::spare_flops $group] 0] }
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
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

# A spare flop of the group becomes the named register. Its clock, scan
# input and scan enable stay as the spares stage and the stitch left them.
proc flop {group register cell_suffix} {
  set inst ""
  foreach candidate [dict get $::spare_flops $group] {
    if {![dict exists $::eco_used $candidate]} { set inst $candidate; break }
  }
  if {$inst eq ""} { error "patch: no spare flop left in $group for $register" }
  dict set ::eco_used $inst 1
  $inst rename "[escaped $register]\$$cell_suffix"
  [[$inst findITerm Q] getNet] rename [escaped $register]
  touch [[$inst findITerm Q] getNet]
  return $inst
}

proc output_of {inst} {
  return [[$inst findITerm Q] getNet]
}

# A found net in the wanted polarity; an inverter makes it where the base
# has only the other one.
proc found_net {key polarity {group registers}} {
  if {[info exists ::eco_inverse($key,$polarity)]} { return $::eco_inverse($key,$polarity) }
  foreach candidate $::eco_net($key) {
    lassign $candidate name level
    if {$level == $polarity} { return [base_net $name] }
  }
  set source [base_net [lindex $::eco_net($key) 0 0]]
  set ::eco_inverse($key,$polarity) [gate inv_1 $group invert_[string map {, _} $key] [list A $source] $source]
  return $::eco_inverse($key,$polarity)
}

# NEW REGISTERS
# Register names follow synthesis, so that equivalence pairs them.
for {set bit 0} {$bit < 5} {incr bit} {
  set count($bit) [flop registers "u_apb_regs.drop_count\[$bit\]" _DFFE_PP_]
  set holding($bit) [flop holding "u_apb_regs.cfg_holding\[[expr {31 + $bit}]\]" _DFFE_PP_]
  set snapshot($bit) [flop snapshot "u_apb_regs.u_core_side.cfg_snapshot\[[expr {31 + $bit}]\]" _DFFE_PP0P_]
}
set drop [flop loop u_demod.gain_drop _DFFE_PP_]

# LOOP REGISTER FIELD
# drop_count is written with LOOP and cleared while the APB side is in
# reset, as kp_select and ki_select are.
set apb_reset [found_net apb_reset_n 1]
set loop_write [found_net loop_write 1]
for {set bit 0} {$bit < 5} {incr bit} {
  set data [base_net "apb_pwdata\[[expr {$bit + 8}]\]"]
  set written [gate mux2_1 registers count_write_$bit [list A0 [output_of $count($bit)] A1 $data S $loop_write]]
  drive $count($bit) D [gate and2_1 registers count_clear_$bit [list A $written B $apb_reset]]
}

# LOOP READ PATH
# Read data is registered in the setup phase of an aligned LOOP access;
# an and-or gate in front of each read-data register adds the field.
set aligned [gate nor2_1 registers loop_aligned [list A [base_net "apb_paddr\[0\]"] B [base_net "apb_paddr\[1\]"]]]
set loop_address [gate and2_1 registers loop_address [list A [found_net loop_word 1] B $aligned]]
set loop_idle [gate nand2_1 registers loop_idle [list A $loop_address B $apb_reset]]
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
set copy [found_net cfg_copy 1 holding]
set accept [found_net cfg_accept 1 snapshot]
set core_reset [[[register_cell "u_apb_regs.u_core_side.cfg_snapshot\[0\]"] findITerm RESET_B] getNet]
for {set bit 0} {$bit < 5} {incr bit} {
  drive $holding($bit) D [gate mux2_1 holding hold_count_$bit [list A0 [output_of $holding($bit)] A1 [output_of $count($bit)] S $copy]]
  drive $snapshot($bit) D [gate mux2_1 snapshot take_count_$bit [list A0 [output_of $snapshot($bit)] A1 [output_of $holding($bit)] S $accept]]
  drive $snapshot($bit) RESET_B $core_reset
}

# DROP FLAG
# Set while the symbol counter holds 32 + count with a count other than 0,
# cleared in the AMPLITUDE state ahead of every tracking pass.
for {set bit 0} {$bit < 8} {incr bit} {
  set symbol($bit) [output_of [register_cell "u_demod.symbol\[$bit\]"]]
}
for {set bit 0} {$bit < 5} {incr bit} {
  set equal($bit) [gate xnor2_1 loop symbol_equal_$bit [list A $symbol($bit) B [output_of $snapshot($bit)]]]
}
set upper_low [gate nor2_1 loop symbol_upper_low [list A $symbol(7) B $symbol(6)]]
set upper [gate and2_1 loop symbol_upper [list A $upper_low B $symbol(5)]]
set equal_low [gate and2_1 loop symbol_equal_low [list A $equal(0) B $equal(1)]]
set equal_middle [gate and2_1 loop symbol_equal_middle [list A $equal(2) B $equal(3)]]
set equal_high [gate and2_1 loop symbol_equal_high [list A $equal(4) B $upper]]
set count_low [gate or2_1 loop count_low [list A [output_of $snapshot(0)] B [output_of $snapshot(1)]]]
set count_middle [gate or2_1 loop count_middle [list A [output_of $snapshot(2)] B [output_of $snapshot(3)]]]
set count_lower [gate or2_1 loop count_lower [list A $count_low B $count_middle]]
set count_set [gate or2_1 loop count_set [list A $count_lower B [output_of $snapshot(4)]]]
set match_low [gate and2_1 loop match_low [list A $equal_low B $equal_middle]]
set match_high [gate and2_1 loop match_high [list A $equal_high B $count_set]]
set match [gate and2_1 loop match [list A $match_low B $match_high]]
set drop_held [gate nor2_1 loop drop_held [list A $match B [output_of $drop]]]
drive $drop D [gate nor2_1 loop drop_next [list A [found_net amplitude_state 1 loop] B $drop_held]]

# GAIN SHIFT
# Each cut bit of the proportional and integral terms passes a
# multiplexer that takes the bit two places up while the drop flag is set,
# in the polarity that the base carries. The cut nets' loads are listed
# before any new pin joins them.
set cut_loads [dict create]
foreach key [array names eco_cut] {
  set net [base_net [lindex $eco_cut($key) 0]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  dict set cut_loads $key $loads
}

set select_index 0
foreach term {proportional integral} {
  for {set bit 0} {$bit < 16} {incr bit} {
    if {![info exists eco_cut($term,$bit)]} continue
    lassign $eco_cut($term,$bit) name polarity
    set net [base_net $name]
    if {$select_index % 8 == 0} {
      set select [gate buf_2 loop drop_select_[expr {$select_index / 8}] [list A [output_of $drop]] $net]
    }
    incr select_index
    set upper_bit [found_net $term,[expr {min($bit + 2, 15)}] $polarity loop]
    set applied [gate mux2_1 loop ${term}_applied_$bit [list A0 $net A1 $upper_bit S $select] $net]
    foreach iterm [dict get $cut_loads $term,$bit] {
      $iterm disconnect
      $iterm connect $applied
    }
    touch $net
  }
}

puts "patch: [dict size $eco_used] cells used, [llength $eco_new_cells] of them new, [dict size $eco_touched] nets touched"
