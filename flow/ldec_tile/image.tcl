source [file dirname [file dirname [file normalize [info script]]]]/common/image.tcl
gui::set_display_controls "Shape Types/Pins" visible true

# MACROS, CELLS AND SPARE GROUPS
# A cell is under two pixels high at this width and is not drawn unless it is highlighted.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        gui::highlight_inst [$inst getName] 2
    } elseif {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 6
    } elseif {[$master getType] eq "CORE"} {
        gui::highlight_inst [$inst getName] 1
    }
}

# PICTURE
# Pin markers stand outside the die, and the 4 um margin keeps the north ones in the picture.
save_picture 1200 4
