source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage $::env(VIEW_DATABASE)
set views $::env(VIEWS_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# Every layer that the block uses is blocked over the die, so the chip
# routes over it on TopMetal2 alone and reaches the supply straps on
# TopMetal1 from above. The obstructions are then redrawn around the
# keep-out, which the chip's monitor fills and reaches on any layer, and
# TopMetal2, which the block leaves free, loses its obstruction.
write_abstract_lef -bloat_occupied_layers $views/asmrx.lef

set die [$block getDieArea]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set keepout $box }
}
if {$keepout eq ""} { error "no keep-out blockage in the north-east corner" }
lassign [lmap value [list [$die xMax] [$die yMax] [$keepout xMin] [$keepout yMin]] { expr {$value / double($dbu)} }] width height keepout_x keepout_y

set handle [open $views/asmrx.lef]
set lef [read $handle]
close $handle
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef - obstructions]} { error "the abstract has no obstructions" }
set layers [regexp -all -inline {LAYER \S+} $obstructions]
set redrawn "\n  OBS\n"
foreach layer $layers {
  if {$layer eq "LAYER TopMetal2"} continue
  append redrawn "    $layer ;\n"
  append redrawn [format "     RECT 0 0 %.3f %.3f ;\n" $width $keepout_y]
  append redrawn [format "     RECT 0 %.3f %.3f %.3f ;\n" $keepout_y $keepout_x $height]
}
append redrawn "  END\n"
regsub {\n  OBS\n.*?\n  END\n} $lef $redrawn lef
set handle [open $views/asmrx.lef w]
puts -nonewline $handle $lef
close $handle

# NETLIST
# Fill cells carry no logic and are left out.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/asmrx.v

# PIN ORDER
# Each signal port with its edge, its place along the edge (west and east
# from south to north, north and south from west to east), layer and
# centre in microns.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {[llength $boxes] != 1} { error "port [$bterm getName] has [llength $boxes] pin shapes" }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west; set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east; set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south; set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north; set along $x
  } else {
    error "port [$bterm getName] is not on the die edge"
  }
  lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}
set handle [open $views/asmrx.pins w]
puts $handle "edge order port layer x_um y_um"
foreach edge {west north east south} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin - - name layer x y
    puts $handle [format "%s %d %s %s %.3f %.3f" $edge [incr order] $name $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $handle
puts "views: [llength $pins] signal ports in the pin order"

# PARASITICS
# The platform's rules are nominal. The slow and fast files scale every
# capacitance by +12% and -12%, the spread of the kit's other rule sets,
# as the sign-off extraction does.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/asmrx_typ.spef
set handle [open $views/asmrx_typ.spef]
set spef [read $handle]
close $handle
if {[string first "*C_UNIT 1 PF" $spef] < 0} { error "the SPEF has no capacitance unit of 1 PF" }
foreach {corner scale} {slow 1.12 fast 0.88} {
  set handle [open $views/asmrx_$corner.spef w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
  close $handle
}
