source [file join [file dirname [info script]] views.tcl]
foreach file $lef_files { read_lef $file }
read_def $::env(PICTURE_DEF)
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2}]

# PLACEMENT
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
save_image -resolution $resolution $::env(PICTURE_PNG)

# POWER GRID
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution $resolution [string map {.png _grid.png} $::env(PICTURE_PNG)]
