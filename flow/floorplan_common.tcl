# OUTLINE
# The core sits 10.08 um inside the die east and west and 11.34 um above
# the south edge, in whole rows.
proc make_outline {die_width die_height} {
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 10.08 11.34 [expr {$die_width - 10.08}] [expr {11.34 + 3.78 * floor(($die_height - 22.68) / 3.78)}]]
  make_cell_tracks
}

# TRACKS
# Routing tracks on the cells' grid: vertical layers every site (0.48 um),
# horizontal layers every ninth of a row (0.42 um). The platform's tracks
# are the other way round and miss the cell pins.
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# MEMORIES
proc find_memory {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "memory $pattern of $master: [llength $found] instances found"
  }
  return [lindex $found 0]
}

# Origins are snapped to the site grid and to whole rows. Each memory has
# its VDD! pins in the lower 38.8 um of the master and VDDARRAY! above
# 45.5 um (53.4 um on the two-port), both upright on Metal4. The origin is
# moved by whole rows, never below the lowest place given, to the nearest
# row where a Metal5 VDD strap crosses the master 6 to 10 um above its pin
# edge, so that the next strap, 52.92 um on, crosses VDDARRAY!. The proc
# returns the memory's lower and upper edges.
proc strap_offset {y height orientation} {
  set strap_y [expr {$orientation eq "R0" ? $y + 8.0 : $y + $height - 8.0}]
  set phase [expr {fmod($strap_y - $::first_vdd_strap, $::strap_pitch)}]
  if {$phase > $::strap_pitch / 2} { set phase [expr {$phase - $::strap_pitch}] }
  return $phase
}

proc place_memory {pattern master x y orientation {lowest 11.34}} {
  set inst [find_memory $pattern $master]
  set height [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
  set x [expr {10.08 + 0.48 * floor(($x - 10.08) / 0.48 + 0.01)}]
  set y [expr {11.34 + 3.78 * round(($y - 11.34) / 3.78)}]
  set aligned {}
  for {set rows 0} {$rows <= 14 && $aligned eq ""} {incr rows} {
    foreach candidate [list [expr {$y - $rows * 3.78}] [expr {$y + $rows * 3.78}]] {
      if {$candidate >= $lowest - 0.01 && abs([strap_offset $candidate $height $orientation]) <= 2.0} {
        set aligned $candidate
        break
      }
    }
  }
  if {$aligned eq ""} { error "no row near $y lines $pattern up with the straps" }
  place_macro -macro_name [$inst getName] -location [list $x $aligned] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $aligned [expr {$aligned + $height}]]
}

# KEEP-OUT
# No cells, pins, wires or grid in the monitor's corner. The rows there are
# cut and every layer gets a blockage.
proc keep_out {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  }
}

# ROWS
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orientation [$row getOrient]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $row_x) / $step}]
    if {$left * $step >= 30000} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orientation HORIZONTAL $left $step
    }
    set start [expr {$row_x + (($x1 - $row_x + $step - 1) / $step) * $step}]
    set right [expr {($row_end - $start) / $step}]
    if {$right * $step >= 30000} {
      odb::dbRow_create $block ${name}_e $site $start $row_y $orientation HORIZONTAL $right $step
    }
  }
}

# CHECKS
# A macro must lie in the core, on the placement grid and in R0 or MX, and
# overlap no other macro.
proc check_memories {keepout_x0 keepout_y0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX}} { error "$name is [$inst getOrient], not R0 or MX" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$name lies outside the core"
    }
    if {[$box xMax] > $keepout_x0 && [$box yMax] > $keepout_y0} {
      error "$name reaches into the keep-out"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} { error "$name is off the site grid" }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "$name overlaps [$other getName]"
      }
    }
    if {[$inst getPlacementStatus] ne "FIRM"} { error "$name is not fixed" }
    lappend placed $inst
  }
  if {[llength $placed] != 9} { error "[llength $placed] memories placed, 9 expected" }
}

# PINS
proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# The memories' edges, in microns, found by instance name.
proc memory_edges {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  error "no memory matches $pattern"
}

# SAMPLE STREAMS
# West edge, each stream beside the slot buffer that stores it: streams 0
# to 3 along buffers 0 and 1, streams 4 to 7 along buffers 2 and 3. Each
# stream gets an equal stretch of its pair, data bits in order.
proc sample_pins {} {
  set stream_spans [list \
    [list [expr {[lindex [memory_edges *u_slot_buffer_0.*] 1] + 2}] [expr {[lindex [memory_edges *u_slot_buffer_1.*] 3] - 2}]] \
    [list [expr {[lindex [memory_edges *u_slot_buffer_2.*] 1] + 2}] [expr {[lindex [memory_edges *u_slot_buffer_3.*] 3] - 2}]]]
  for {set stream 0} {$stream < 8} {incr stream} {
    lassign [lindex $stream_spans [expr {$stream / 4}]] span_low span_high
    set step [expr {($span_high - $span_low) / 4.0}]
    set low [expr {$span_low + ($stream % 4) * $step}]
    set high [expr {$low + $step - 2.0}]
    set pins [concat [list "s_axis_tvalid\[$stream\]" "s_axis_tready\[$stream\]"] \
                     [bus_bits s_axis_tdata [expr {32 * $stream}] [expr {32 * $stream + 31}]]]
    set_io_pin_constraint -pin_names $pins -region [format "left:%.1f-%.1f" $low $high]
  }
}
