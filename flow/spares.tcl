set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# group: register patterns, flops, then gates by master
# The symbol group sits by the demodulator's symbol counter: in the trial
# at 144 MHz, the patch's compare gates in the loop group hung 0.2 ns of
# wire on the symbol bits, which also start the carrier loop's paths.
set spare_groups {
  loop {
    {u_demod.proportional_select* u_demod.integral_select* u_demod.u_carrier_loop.phi* u_demod.u_carrier_loop.integrator*}
    4
    {and2 12 xor2 7 xnor2 6 or2 5 nor2 5 buf 4 mux2 1 nand2 1 inv 1 a21oi 1 o21ai 1}
  }
  symbol {
    {u_demod.symbol*}
    0
    {xnor2 6 and2 8 or2 5 nor2 2 buf 2}
  }
  snapshot {
    {u_apb_regs.u_core_side.cfg_snapshot*}
    8
    {mux2 6 buf 2 nor2 1 inv 1}
  }
  registers {
    {u_apb_regs.kp_select* u_apb_regs.ki_select*}
    8
    {mux2 6 and2 7 a21o 6 nor2 3 nand2 2 buf 2}
  }
  holding {
    {u_apb_regs.cfg_holding*}
    8
    {mux2 6 buf 2 inv 1}
  }
}

proc spare_master {name} {
  set master [$::spare_db findMaster sg13g2_$name]
  if {$master eq "NULL"} { error "spares: no master sg13g2_$name" }
  return $master
}

# Tie nets are shared by at most eight pins, the library's fanout limit.
proc spare_tie {group level} {
  global spare_tie_net spare_tie_loads spare_tie_count
  set key $group,$level
  if {![info exists spare_tie_loads($key)] || $spare_tie_loads($key) >= 8} {
    set index [incr spare_tie_count($key)]
    set name spare_${group}_tie${level}_$index
    if {$level} {
      set cell [odb::dbInst_create $::spare_block [spare_master tiehi] $name]
      set pin L_HI
    } else {
      set cell [odb::dbInst_create $::spare_block [spare_master tielo] $name]
      set pin L_LO
    }
    set spare_tie_net($key) [odb::dbNet_create $::spare_block ${name}_net]
    [$cell findITerm $pin] connect $spare_tie_net($key)
    lappend ::spare_cells $cell
    set spare_tie_loads($key) 0
  }
  incr spare_tie_loads($key)
  return $spare_tie_net($key)
}

set scan_enable [$spare_block findNet scan_en]
set spare_added 0

dict for {group spec} $spare_groups {
  lassign $spec patterns flop_count gate_mix
  set ::spare_cells {}

  # Anchor registers and their clock
  # The group takes the clock of most of its anchors, so that the clock
  # tree builder puts the spare flops on their registers' local leaves.
  set anchors {}
  foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { lappend anchors $inst; break }
    }
  }
  if {![llength $anchors]} { error "spares: no register matches $patterns" }

  set clocks [dict create]
  set sum_x 0
  set sum_y 0
  foreach inst $anchors {
    dict incr clocks [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
  set clock_net [$spare_block findNet $clock_name]
  # Spare flops stay on their unit's ungated leaf: behind a bank's clock
  # gate, the clock is taken from the gate's input.
  while {1} {
    set gate ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"
          && [string match clockgate* [[$iterm getInst] getName]]} { set gate [$iterm getInst] }
    }
    if {$gate eq ""} break
    set clock_net [[$gate findITerm CLK] getNet]
    set clock_name [$clock_net getName]
  }
  set centre_x [expr {$sum_x / [llength $anchors]}]
  set centre_y [expr {$sum_y / [llength $anchors]}]

  # Flops
  # Left free of dont_touch, because the tree builder refuses a sink that
  # carries it. The stitch below hands each one a scan input.
  for {set index 0} {$index < $flop_count} {incr index} {
    set flop [odb::dbInst_create $spare_block [spare_master sdfrbpq_1] spare_${group}_flop_$index]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect [spare_tie $group 0]
    [$flop findITerm RESET_B] connect [spare_tie $group 1]
    [$flop findITerm SCE] connect $scan_enable
    lappend ::spare_cells $flop
  }

  # Gates
  foreach {kind count} $gate_mix {
    set master [spare_master ${kind}_1]
    for {set index 0} {$index < $count} {incr index} {
      set gate [odb::dbInst_create $spare_block $master spare_${group}_${kind}_$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [spare_tie $group 0] }
      }
      $gate setDoNotTouch 1
      lappend ::spare_cells $gate
    }
  }

  # Placement
  # A block eight cells wide around the centre of the anchors; the
  # legalizer of the placement stage finds the free sites.
  set columns 8
  set rows [expr {([llength $::spare_cells] + $columns - 1) / $columns}]
  set pitch_x [expr {int(6.0 * $spare_dbu)}]
  set pitch_y [expr {int(3.78 * $spare_dbu)}]
  set index 0
  foreach cell $::spare_cells {
    set x [expr {$centre_x + ($index % $columns - $columns / 2) * $pitch_x}]
    set y [expr {$centre_y + ($index / $columns - $rows / 2) * $pitch_y}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
  }

  puts "spares: $group, [llength $::spare_cells] cells with ties at\
    ([expr {$centre_x / $spare_dbu}], [expr {$centre_y / $spare_dbu}]) um on $clock_name"
  incr spare_added [llength $::spare_cells]
}
puts "spares: $spare_added cells"
