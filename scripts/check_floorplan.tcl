set database $::env(CHECK_DATABASE)
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]

source flow/views.tcl
foreach file $lef_files { read_lef $file }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# RESULTS
# Each check is PASS or FAIL under a key. A failing key listed in the
# pending file is reported as open and does not fail the run; a listed key
# that passes fails it, because the row must then be removed.
set results {}
proc result {key ok text} {
  lappend ::results [list $key $ok $text]
}

# RULE SETS
# CHECK_RULES picks the layout's rules. The landscape keep-out is the die's
# north-east quarter of its width and third of its height. The portrait
# derivative keeps the monitor's released footprint in microns instead. Its
# corner is moved down onto the manufacturing grid, so that the box checked
# is never smaller than the footprint. The derivative must also leave no
# rows or cells in a strip under 60 um that only the memories' ends open.
set rule_sets {
  landscape {
    long_side east-west
    message_span {u_slot_buffer_0 u_state_metric_0}
    scripts {flow/*.tcl}
  }
  portrait {
    long_side north-south
    keepout_footprint {604.5 537.335}
    message_span {u_state_metric_0 u_extrinsic}
    trapped_strip 60
    scripts {flow/*.tcl portrait/*.tcl}
  }
}
set rule_set [expr {[info exists ::env(CHECK_RULES)] ? $::env(CHECK_RULES) : "landscape"}]
if {![dict exists $rule_sets $rule_set]} { error "CHECK_RULES=$rule_set: no such rule set, expected one of [dict keys $rule_sets]" }
set rules [dict get $rule_sets $rule_set]

# TARGETS
# The specification gives the utilization to the whole percent, so it is
# met from 52.5% to below 53.5%.
set utilization_target 0.53
set utilization_tolerance 0.005
set die [$block getDieArea]
if {[dict exists $rules keepout_footprint]} {
  lassign [dict get $rules keepout_footprint] keepout_width keepout_height
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid <= 0} { error "the technology has no manufacturing grid for the keep-out corner" }
  set keepout_x0 [expr {$grid * int(floor(([$die xMax] - $keepout_width * $dbu) / $grid + 1e-6))}]
  set keepout_y0 [expr {$grid * int(floor(([$die yMax] - $keepout_height * $dbu) / $grid + 1e-6))}]
} else {
  set keepout_x0 [expr {[$die xMin] + ([$die xMax] - [$die xMin]) * 3 / 4}]
  set keepout_y0 [expr {[$die yMin] + ([$die yMax] - [$die yMin]) * 2 / 3}]
}
proc in_keepout {box} {
  expr {[$box xMax] > $::keepout_x0 && [$box yMax] > $::keepout_y0}
}
set memory_orientation {
  u_slot_buffer_0 MX u_slot_buffer_1 R0 u_slot_buffer_2 MX u_slot_buffer_3 R0
  u_state_metric_0 MX u_state_metric_1 R0 u_extrinsic MX
  u_llr_buffer_0 MX u_llr_buffer_1 R0
}

# OUTLINE
# The long side over the short one, which fails a die turned the wrong way.
set width [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
set long_side [dict get $rules long_side]
set ratio [expr {$long_side eq "north-south" ? $height / $width : $width / $height}]
set text [format "die %.1f x %.1f um, ratio %.3f" $width $height $ratio]
if {$long_side ne "east-west"} { append text ", long side $long_side" }
result outline.aspect [expr {abs($ratio - 1.5) < 0.01}] $text

# UTILIZATION
# Standard cells and memories over the core less the keep-out.
set core [$block getCoreArea]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set cut_x [expr {max($keepout_x0, [$core xMin])}]
set cut_y [expr {max($keepout_y0, [$core yMin])}]
set keepout_area [expr {double(max(0, [$core xMax] - $cut_x)) * max(0, [$core yMax] - $cut_y)}]
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { set memory_area [expr {$memory_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {($cell_area + $memory_area) / ($core_area - $keepout_area)}]
result utilization [expr {abs($utilization - $utilization_target) < $utilization_tolerance}] [format "%.2f%% (cells %.0f um2, memories %.0f um2, core less keep-out %.0f um2), target %.0f%%" \
  [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$memory_area / $dbu / $dbu}] [expr {($core_area - $keepout_area) / $dbu / $dbu}] [expr {100 * $utilization_target}]]

# KEEP-OUT
# A footprint needs a hard placement blockage that reaches the north-east
# die corner and covers the footprint's box.
if {[dict exists $rules keepout_footprint]} {
  set covering {}
  set corner {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] < [$die xMax] || [$box yMax] < [$die yMax]} continue
    set size [format "%.3f x %.3f um" [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]]]
    if {[$blockage isSoft]} { append size " soft" }
    lappend corner $size
    if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0} { lappend covering $size }
  }
  set corner_text [expr {[llength $corner] ? "blockages at the corner: [join $corner {, }]" : "no blockage at the north-east corner"}]
  result keepout.footprint [expr {[llength $covering] > 0}] [format "%s x %s um from (%.3f, %.3f) um, %s" \
    $keepout_width $keepout_height [um $keepout_x0] [um $keepout_y0] $corner_text]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} { lappend intruders [$inst getName] }
}
result keepout.cells [expr {![llength $intruders]}] "[llength $intruders] instances in the keep-out [lrange $intruders 0 4]"
set intruders {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_keepout $box]} { lappend intruders [$bterm getName] }
    }
  }
}
result keepout.pins [expr {![llength $intruders]}] "[llength $intruders] pins in the keep-out [lrange $intruders 0 4]"
set intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[in_keepout $sbox]} { incr intruders }
    }
  }
}
result keepout.grid [expr {!$intruders}] "$intruders grid shapes in the keep-out"

# MEMORIES
set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set orientation [$inst getOrient]
  set expected ""
  dict for {path wanted} $memory_orientation {
    if {[string match "*$path.*" $name] || [string match "$path.*" $name]} { set expected $wanted; dict set found $path $inst }
  }
  result macro.$name [expr {$orientation eq $expected && $orientation in {R0 MX}}] "$orientation, planned $expected"
}
result macro.count [expr {[dict size $found] == 9}] "[dict size $found] of 9 memories found"

# PINS
# Samples on the west edge, streams 0 to 3 beside slot buffers 0 and 1 and
# streams 4 to 7 beside buffers 2 and 3; messages on the south edge between
# the rule set's two memories (slot buffer 0 and window 0 in the landscape
# layout, window 0 and the extrinsic memory in the portrait one);
# everything else on the north edge, west of the keep-out.
proc memory_box {path} {
  if {![dict exists $::found $path]} { return "" }
  return [[dict get $::found $path] getBBox]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {![llength $boxes]} { lappend misplaced "$name unplaced"; continue }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { lappend misplaced "$name on $layer" }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match s_axis_* $name]} {
    regexp {\[(\d+)\]} $name -> bit
    set stream [expr {[string match s_axis_tdata* $name] ? $bit / 32 : $bit}]
    set lower [memory_box [expr {$stream < 4 ? "u_slot_buffer_0" : "u_slot_buffer_2"}]]
    set upper [memory_box [expr {$stream < 4 ? "u_slot_buffer_1" : "u_slot_buffer_3"}]]
    set ok [expr {[$box xMin] == [$die xMin] && $lower ne "" && $y >= [$lower yMin] && $y <= [$upper yMax]}]
  } elseif {[string match m_axis_* $name]} {
    lassign [dict get $rules message_span] west_memory east_memory
    set west [memory_box $west_memory]
    set east [memory_box $east_memory]
    set ok [expr {[$box yMin] == [$die yMin] && $west ne "" && $x >= [$west xMax] && $x <= [$east xMin]}]
  } else {
    set ok [expr {[$box yMax] == [$die yMax] && [$box xMax] <= $keepout_x0}]
  }
  if {!$ok} { lappend misplaced "$name at ([um $x], [um $y])" }
}
result pins [expr {![llength $misplaced]}] "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"

# TRAPPED STRIPS
# Strips under the limit between a memory and the south core edge, and
# between two memories that overlap in x, one stacked on the other.
if {[dict exists $rules trapped_strip]} {
  set limit [expr {[dict get $rules trapped_strip] * $dbu}]
  set strips {}
  dict for {path inst} $found {
    set box [$inst getBBox]
    set gap [expr {[$box yMin] - [$core yMin]}]
    if {$gap > 0 && $gap < $limit} {
      lappend strips [list "under $path" [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
    }
    dict for {above_path above} $found {
      set above_box [$above getBBox]
      set gap [expr {[$above_box yMin] - [$box yMax]}]
      set x0 [expr {max([$box xMin], [$above_box xMin])}]
      set x1 [expr {min([$box xMax], [$above_box xMax])}]
      if {$gap > 0 && $gap < $limit && $x1 > $x0} {
        lappend strips [list "$path to $above_path" $x0 [$box yMax] $x1 [$above_box yMin]]
      }
    }
  }
  proc in_strip {box strip} {
    lassign $strip - x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
  }
  set trapped_rows {}
  foreach row [$block getRows] {
    foreach strip $strips {
      if {[in_strip [$row getBBox] $strip]} { lappend trapped_rows "[$row getName] [lindex $strip 0]" }
    }
  }
  set trapped_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach strip $strips {
      if {[in_strip [$inst getBBox] $strip]} { lappend trapped_cells "[$inst getName] [lindex $strip 0]" }
    }
  }
  set strip_names [lmap strip $strips { lindex $strip 0 }]
  result trapped.rows [expr {![llength $trapped_rows]}] "[llength $trapped_rows] rows in the [llength $strips] strips under [dict get $rules trapped_strip] um ([join $strip_names {, }]) [lrange $trapped_rows 0 4]"
  result trapped.cells [expr {![llength $trapped_cells]}] "[llength $trapped_cells] cells in the same strips [lrange $trapped_cells 0 4]"
}

# LAYERS
# Signals route on Metal2 to Metal5, the grid uses Metal1, Metal5 and
# TopMetal1, and nothing of the block lies on TopMetal2.
set wrong {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni {Metal1 Metal5 TopMetal1}} { lappend wrong "[$net getName] strap on $layer" }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 5} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} { lappend wrong "[$net getName] on [$layer getName]"; break }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} { lappend wrong "[$bterm getName] pin on [[$box getTechLayer] getName]" }
    }
  }
}
result layers [expr {![llength $wrong]}] "[llength $wrong] shapes on the wrong layer [lrange $wrong 0 4]"

# The flow's own settings must keep signals within Metal2 to Metal5.
set settings {}
foreach script [glob -nocomplain {*}[dict get $rules scripts]] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach {- layers} [regexp -all -inline -- {set_routing_layers[^\n]*-signal\s+(\S+)} $text] { lappend settings "$script $layers" }
}
set bad_settings [lsearch -all -inline -not -regexp $settings {Metal2-Metal5$}]
result settings.layers [expr {[llength $settings] && ![llength $bad_settings]}] "routing layer settings: $settings"

# SCAN CHAINS
# Traced from each scan input through the scan data pins to the scan
# output. Chains 0 to 6 hold clk flops and chain 7 pclk flops; no chain ends
# on a synchronizer's first stage; every flop is a scan flop in one chain.
proc clock_source {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set input ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set candidate [[$iterm getInst] findITerm $pin]
        if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set input $candidate; break }
      }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} { lappend flops $inst } elseif {![string match sg13g2_*lgcp* $name]} { lappend plain [$inst getName] }
}
result scan.flops [expr {![llength $plain]}] "[llength $flops] scan flops, [llength $plain] other storage cells [lrange $plain 0 4]"

# The scan data pins that a net reaches through buffers and delay cells,
# which repair may have put in, and whether it reaches the chain's scan
# output, directly or through the gate at the pin.
proc scan_sinks {net chain} {
  set sinks {}
  set reaches 0
  set queue [list $net]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { set reaches 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pass [expr {[regexp {^sg13g2_(buf|dlygate)} $master] || [regexp {^scan_(in|out)_(gate|buffer)_} [$inst getName]]}]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend sinks $inst
      } elseif {$pass && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $sinks $reaches]
}

set scan_in [$block findBTerm {scan_in[0]}]
set stitched [expr {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [llength [[$scan_in getNet] getITerms]]}]
if {$stitched} {
  set seen {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain < 7 ? "clk" : "pclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set problems {}
    set last ""
    while {1} {
      lassign [scan_sinks $net $chain] sinks reaches
      if {[llength $sinks] > 1} { lappend problems "[llength $sinks] scan data pins on one net" }
      set next [lindex $sinks 0]
      if {$next eq ""} break
      if {[dict exists $seen $next]} { lappend problems "loop at [$next getName]"; break }
      dict set seen $next $chain
      incr length
      set source [clock_source [[$next findITerm CLK] getNet]]
      if {$source ne $domain} { lappend problems "[$next getName] on $source" }
      set last $next
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} { lappend problems "[$next getName] has no output"; set reaches 0; break }
    }
    if {!$reaches} { lappend problems "does not reach scan_out\[$chain\]" }
    if {$last ne "" && [string match *.meta* [$last getName]]} { lappend problems "ends on synchronizer stage [$last getName]" }
    result scan.chain$chain [expr {$length > 0 && ![llength $problems]}] "$length flops on $domain [lrange $problems 0 3]"
  }
  result scan.coverage [expr {[dict size $seen] == [llength $flops]}] "[dict size $seen] of [llength $flops] scan flops in chains"
} else {
  puts "NOTE scan chains are not stitched in this database and were not traced"
}

# VERDICT
set pending {}
if {[file exists $pending_file]} {
  foreach line [split [read [set channel [open $pending_file]]] "\n"] {
    if {[regexp {^(floorplan\.\S+)} $line -> key]} { lappend pending [string range $key 10 end] }
  }
  close $channel
}
set failed 0
set passed 0
foreach entry $results {
  lassign $entry key ok text
  set listed [expr {$key in $pending}]
  if {$ok && $listed} {
    puts "FAIL  $key: $text (passes but is listed as pending)"
    incr failed
  } elseif {$ok} {
    puts "PASS  $key: $text"
    incr passed
  } elseif {$listed} {
    puts "OPEN  $key: $text"
  } else {
    puts "FAIL  $key: $text"
    incr failed
  }
}
puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
