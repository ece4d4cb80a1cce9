source [file dirname [file dirname [file normalize [info script]]]]/common/image.tcl

# The tiles' own layers would hide the top's cells.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Blockages/Placement" visible false

# CHANGED CELLS
set handle [open $::env(ECO_CELLS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names { gui::highlight_inst $name 1 }

# PICTURE
# The box that holds every changed cell, with a margin of 4 um.
set handle [open $::env(ECO_BOX)]
lassign [string trim [read $handle]] x0 y0 x1 y1
close $handle
set margin 4.0
save_image -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -width 1600 [file normalize $::env(IMAGE_FILE)]
