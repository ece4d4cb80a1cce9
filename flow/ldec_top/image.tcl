source [file dirname [file dirname [file normalize [info script]]]]/common/image.tcl

# The tiles' layers and the spine regions would hide the three parts.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Blockages/Placement" visible false

# TILES, PHY, SPINE CELLS AND SPARE GROUPS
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
            if {[string match spare_* [$inst getName]]} {
                gui::highlight_inst [$inst getName] 6
            } elseif {[$master getType] eq "CORE"} {
                gui::highlight_inst [$inst getName] 1
            }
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

# SPARE GROUPS
# A group is under two pixels across at this width, so a marker of its colour stands on each.
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
dict for {group points} $groups {
    set xs [lmap {x y} $points { set x }]
    set ys [lmap {x y} $points { set y }]
    gui::add_label [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}] "\u25c6" center magenta 14
}

# PICTURE
save_picture 1600 0
