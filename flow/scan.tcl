source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_OUT)/2_1_floorplan.odb

# SCAN FLOP SWAP
# Every flop becomes its scan twin with the same data, clock and reset
# pins. The scan enable reaches every SCE pin now, and the scan inputs are
# stitched by location after the first global placement.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set twin [$db findMaster [dict get $scan_twin $name]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set instance_name [$inst getName]
    set parent [$inst getModule]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* $name] && ![string match sg13g2_slgcp* $name]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
}
puts "scan: $swapped flops swapped to scan flops"

# CLOCK GATES
# Synthesis ties the SCE pin of the bank gates that it infers low. Each
# one now takes scan_en, as the units' own gates do, so that shift mode
# opens every gate. A tie cell left without loads goes.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} { dict set ties [$net getName] $net }
  $sce disconnect
  $sce connect $scan_enable
  incr opened
}
dict for {name net} $ties {
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { lappend loads $iterm }
  }
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach driver $drivers {
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} { error "clock gates: $name is driven by [$driver getName]" }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "scan: $opened clock gates take scan_en on SCE"

save_stage 2_2_scan
