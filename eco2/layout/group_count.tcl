set block [ord::get_db_block]
set db [ord::get_db]
set eco2_touched [dict create]
set eco2_used {}
set eco2_new_cells {}
# ECO2_WRONG builds a wrong patch for the equivalence check's bad cases:
# group_32 keeps the first change's compare at 32 + N, group_9 compares
# symbol[7:2] with 9 + N (synthesized netlist only), and bit5_n4 takes N[4]
# for bit 5 of 8 + N.
set wrong [expr {[info exists ::env(ECO2_WRONG)] ? $::env(ECO2_WRONG) : ""}]
if {$wrong ni {"" group_32 group_9 bit5_n4}} { error "patch: unknown wrong patch $wrong" }

source $::env(ECO2_FOUND)

# The synthesized netlist has neither spares nor placement, so every cell
# of the change is created there. On the routed database a missing spare
# stops the script.
set placed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { set placed 1; break }
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc touch {net} {
  dict set ::eco2_touched [$net getName] $net
  return $net
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [escaped $name]] }
  if {$net eq "NULL"} { error "patch: no net $name" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "patch: net [$net getName] has no driver"
}

proc register_output {register} {
  set prefix [escaped $register]\$
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { return [[$inst findITerm Q] getNet] }
  }
  # A register built from a spare flop keeps the spare's name and gives its
  # output net the register's name.
  return [named_net $register]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc drive {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq $net} return
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [touch $net]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# A gate of the first change, known by the net that it drives.
proc first_change_gate {name} {
  return [driver_of [named_net eco_$name]]
}

# A spare is free while its inputs sit on spare tie nets.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![regexp {^spare_\w+_tie[01]_\d+_net$} [[$iterm getNet] getName]]} { return 0 }
  }
  return [expr {[lsearch -exact $::eco2_used $inst] < 0}]
}

# A free spare gate of the group, or a new cell on the synthesized netlist.
proc spare_gate {cell group name} {
  set master [$::db findMaster sg13g2_$cell]
  set kind [lindex [split $cell _] 0]
  if {$::placed} {
    for {set index 0} {[set spare [$::block findInst spare_${group}_${kind}_$index]] ne "NULL"} {incr index} {
      if {[$spare getMaster] eq $master && [free_spare $spare]} {
        lappend ::eco2_used $spare
        return $spare
      }
    }
    error "patch: no free $cell spare left in the $group group for $name; no cell is added"
  }
  set inst [odb::dbInst_create $::block $master eco2_cell_$name]
  lappend ::eco2_new_cells $inst
  return $inst
}

# Connects the gate's inputs and gives it an output net of its own.
proc wire_gate {inst name pins} {
  $inst setDoNotTouch 0
  foreach {pin net} $pins { drive $inst $pin $net }
  set output [output_net $inst]
  if {$output ne "" && $output ne "NULL"} { return $output }
  set output [odb::dbNet_create $::block eco2_$name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  return [touch $output]
}

# A tie net of the group with room for one more load, or a new tie cell.
proc tie_net {group level} {
  if {$::placed} {
    for {set index 1} {[set net [$::block findNet spare_${group}_tie${level}_${index}_net]] ne "NULL"} {incr index} {
      if {[load_count $net] < 8} { return [touch $net] }
    }
    error "patch: no tie$level net with room in the $group group"
  }
  set cell [expr {$level ? "tiehi" : "tielo"}]
  set pin [expr {$level ? "L_HI" : "L_LO"}]
  set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_$cell] eco2_cell_tie${level}_[llength $::eco2_new_cells]]
  lappend ::eco2_new_cells $inst
  set net [odb::dbNet_create $::block eco2_tie${level}_[llength $::eco2_new_cells]]
  [$inst findITerm $pin] connect $net
  return [touch $net]
}

proc location {inst} {
  if {!$::placed} { return {0 0} }
  return [$inst getLocation]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# COUNT AND SYMBOL
for {set bit 0} {$bit < 5} {incr bit} {
  set count($bit) [register_output "u_apb_regs.u_core_side.cfg_snapshot\[[expr {31 + $bit}]\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set symbol($bit) [register_output "u_demod.symbol\[$bit\]"]
}

if {$wrong ne "group_32"} {
  # TARGET HIGH BITS
  # The +8 is built on the count's side: bit 3 is ~N[3], bit 4
  # N[4] ^ N[3], bit 5 N[4] & N[3]. Each count bit crosses to the symbol
  # group on one wire driven by its register, as in the first change,
  # because a drive-1 gate on that 1.4 mm wire took 2.3 ns. Bit 3's
  # inverter alone stays beside the count registers, since the symbol
  # group has none. The first change's gates on symbol[7:5] make bits 4
  # and 5, with the group's last nor2.
  set first_load(5) [first_change_gate symbol_upper]
  set first_load(6) [first_change_gate symbol_upper_low]
  set first_load(7) $first_load(6)
  set target3 [wire_gate [spare_gate inv_1 snapshot target_3] target_3 [list A $count(3)]]
  set target5 [wire_gate $first_load(5) target_5 [list A $count(4) B $count(3)]]
  set neither [wire_gate [spare_gate nor2_1 symbol count_high_clear] count_high_clear [list A $count(4) B $count(3)]]
  set target4 [wire_gate $first_load(6) target_4 [list A $target5 B $neither]]
  set target(0) $count(0)
  set target(1) $count(1)
  set target(2) $count(2)
  set target(3) $target3
  set target(4) $target4
  set target(5) [expr {$wrong eq "bit5_n4" ? $count(4) : $target5}]

  if {$wrong eq "group_9"} {
    if {$placed} { error "patch: the 9 + N compare is built on the synthesized netlist only" }
    set target(0) [wire_gate [spare_gate inv_1 symbol nine_0] nine_0 [list A $count(0)]]
    set carry1 $count(0)
    set target(1) [wire_gate [spare_gate xor2_1 symbol nine_1] nine_1 [list A $count(1) B $carry1]]
    set carry2 [wire_gate [spare_gate and2_1 symbol nine_carry_1] nine_carry_1 [list A $count(1) B $carry1]]
    set target(2) [wire_gate [spare_gate xor2_1 symbol nine_2] nine_2 [list A $count(2) B $carry2]]
    set carry3 [wire_gate [spare_gate and2_1 symbol nine_carry_2] nine_carry_2 [list A $count(2) B $carry2]]
    set target(3) [wire_gate [spare_gate xnor2_1 symbol nine_3] nine_3 [list A $count(3) B $carry3]]
    set carry4 [wire_gate [spare_gate or2_1 symbol nine_carry_3] nine_carry_3 [list A $count(3) B $carry3]]
    set target(4) [wire_gate [spare_gate xor2_1 symbol nine_4] nine_4 [list A $count(4) B $carry4]]
    set target(5) [wire_gate [spare_gate and2_1 symbol nine_5] nine_5 [list A $count(4) B $carry4]]
  }

  # SYMBOL COMPARE
  # symbol[7:2] against the target, with no gate on symbol[1:0]. The xnors
  # of symbol[4:2] keep their symbol pins and take the count's low bits.
  # symbol[7:5] each get one gate beside their registers, which sit east of
  # the group: the spare xnor takes symbol[6], the spare or2 with its low
  # tie passes symbol[7] on to a freed xnor, and the nearer of the two
  # freed xnors takes symbol[5]. The first change's gate on each bit
  # was farther away, which the script checks.
  set freed_xnors [list [first_change_gate symbol_equal_0] [first_change_gate symbol_equal_1]]
  for {set bit 2} {$bit < 5} {incr bit} {
    wire_gate [first_change_gate symbol_equal_$bit] symbol_equal_$bit [list B $target([expr {$bit - 2}])]
  }
  lassign $freed_xnors xnor_a xnor_b
  set register(5) [driver_of $symbol(5)]
  if {[distance $register(5) $xnor_b] < [distance $register(5) $xnor_a]} { lassign $freed_xnors xnor_b xnor_a }
  set load(5) $xnor_a
  set load(6) [spare_gate xnor2_1 symbol symbol_equal_6]
  set load(7) [spare_gate or2_1 symbol symbol_7_pass]
  foreach bit {5 6 7} {
    set register($bit) [driver_of $symbol($bit)]
    if {$placed && [distance $register($bit) $load($bit)] > [distance $register($bit) $first_load($bit)]} {
      error "patch: the gate on symbol\[$bit\] lies farther from its register than the first change's"
    }
  }
  set equal(5) [wire_gate $load(5) symbol_equal_5 [list A $symbol(5) B $target(3)]]
  set equal(6) [wire_gate $load(6) symbol_equal_6 [list A $symbol(6) B $target(4)]]
  set symbol_7_pass [wire_gate $load(7) symbol_7_pass [list A $symbol(7)]]
  if {!$placed} { drive $load(7) B [tie_net symbol 0] }
  set equal(7) [wire_gate $xnor_b symbol_equal_7 [list A $symbol_7_pass B $target(5)]]

  # The first change's and-tree keeps its shape: its low gate keeps the two
  # freed xnors, and the spare xnor takes the place of the gate that
  # took the symbol's upper bits.
  wire_gate [first_change_gate symbol_equal_high] symbol_equal_high [list B $equal(6)]
}

# ID VERSION
# Bit 9 of the read data is set on an aligned ID read in the setup phase
# out of reset. The base decodes that read, and the net finder gives it
# in one polarity or the other. The registers group has no inverter left,
# so a spare nand2 with both inputs on the complement makes the true read.
set id_data [register_output "u_apb_regs.apb_prdata\[9\]"]
set id_register [driver_of $id_data]
set base_data [[$id_register findITerm D] getNet]
lassign [lindex $eco2_net(id_read) 0] id_name id_level
if {$id_name eq ""} { error "patch: the base has no ID read decode" }
set id_read [named_net $id_name]
if {!$id_level} {
  set id_read [wire_gate [spare_gate nand2_1 registers id_read] id_read [list A $id_read B $id_read]]
}
set read_data [wire_gate [spare_gate a21o_1 registers id_version] id_version [list A1 $id_read A2 $id_read B1 $base_data]]
drive $id_register D $read_data

puts "patch: [llength $eco2_used] spares used, [llength $eco2_new_cells] cells new, [dict size $eco2_touched] nets touched"
