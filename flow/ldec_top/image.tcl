source [file dirname [file dirname [file normalize [info script]]]]/common/image.tcl

# The tiles' layers and the spine regions would hide the three parts.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Blockages/Placement" visible false

# TILES, PHY AND SPINE CELLS
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [$master getName] {
        ldec_tile {
            gui::highlight_inst [$inst getName] 0
            lappend tiles [$inst getBBox]
        }
        rx_phy { gui::highlight_inst [$inst getName] 4 }
        default {
            if {[$master getType] eq "CORE"} { gui::highlight_inst [$inst getName] 1 }
        }
    }
}

# SPINE LABEL
# Between the tile rows, halfway along the die.
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set south [$die yMin]
set north [$die yMax]
foreach box $tiles {
    if {[$box yMax] <= $middle} { set south [expr {max($south, [$box yMax])}] }
    if {[$box yMin] >= $middle} { set north [expr {min($north, [$box yMin])}] }
}
gui::add_label [expr {([$die xMin] + [$die xMax]) / 2 / $dbu}] [expr {($south + $north) / 2 / $dbu}] spine

# PICTURE
save_picture 1600 0
