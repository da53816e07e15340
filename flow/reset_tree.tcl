set reset_block [ord::get_db_block]
set reset_fanout 8
set reset_spans {100 300 700 1500 3000}   ;# widest group a level, um

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc reset_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Splits {x y iterm} items into groups of at most size, each no wider or
# taller than span (um), halving along the longer side of their box.
proc reset_groups {items size span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [expr {$span * [$::reset_block getDbUnitsPerMicron]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && max($width, $height) <= $limit)} { return [list $items] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  if {[llength $items] > $size} {
    set half [expr {int(ceil([llength $items] / double($size) / 2)) * $size}]
  } else {
    set half [expr {[llength $items] / 2}]
  }
  concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
         [reset_groups [lrange $sorted $half end] $size $span]
}

proc reset_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer of the given master at the centre of its loads, on a new net.
proc reset_buffer {master name items} {
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]]] / [llength $items])}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]]] / [llength $items])}]
  set inst [odb::dbInst_create $::reset_block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::reset_block ${name}_net]
  [$inst findITerm X] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  return [list $x $y [$inst findITerm A]]
}

# Root: the output of the multiplexer that the synchronizer drives
set sync [$reset_block findInst {u_reset_sync_core.sync$_DFF_PN0_}]
if {$sync eq "NULL"} { error "reset tree: no core reset synchronizer" }
set bypass ""
foreach iterm [[[$sync findITerm Q] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} { set bypass $inst }
}
if {$bypass eq ""} { error "reset tree: no test bypass multiplexer after the synchronizer" }
set root [[$bypass findITerm X] getNet]

# Sinks and the buffers between them and the root
set sinks {}
set old_buffers {}
set nets [list $root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[reset_is_buffer $inst]} {
      lappend old_buffers [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      error "reset tree: an inverter ([$inst getName]) in the core reset's distribution"
    } else {
      lappend sinks $iterm
    }
  }
}
puts "reset tree: [llength $sinks] reset pins behind [llength $old_buffers] buffers"

# Repair left the core reset as a chain of about 20 buffers from the
# synchronizer to its far flops, so the chain is removed for a placed tree.
if {[llength $old_buffers]} { remove_buffers $old_buffers }
set root [[$bypass findITerm X] getNet]
set loads {}
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal]} { lappend loads $iterm }
}
if {[llength $loads] != [llength $sinks]} {
  error "reset tree: [llength $loads] loads on the root after the buffers went, for [llength $sinks] reset pins"
}

# Levels: buf_4 at the leaves, buf_8 above, buf_16 higher up
set items [lmap iterm $loads { concat [reset_location $iterm] $iterm }]
set level 0
while {[llength $items] > 1} {
  set master [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 2)}]]
  set next {}
  set index 0
  set span [lindex $reset_spans [expr {min($level, [llength $reset_spans] - 1)}]]
  foreach group [reset_groups $items $reset_fanout $span] {
    lappend next [reset_buffer $master reset_tree_${level}_[incr index] $group]
  }
  puts "reset tree: level $level, [llength $next] $master"
  set items $next
  incr level
}
[lindex $items 0 2] disconnect
[lindex $items 0 2] connect $root
# The tree's buffers keep their size, because repair took the upper ones
# down to buf_1 and then strung fanout buffers behind them.
foreach inst [$reset_block getInsts] {
  if {[string match reset_tree_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
