source [file dirname [file dirname [file normalize [info script]]]]/common/image.tcl

# Wires of the changed nets only: the other layers and cells would hide them.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Blockages/Placement" visible false

# CHANGED NETS
# Each net in colour, over a box that holds every pin of them.
set handle [open $::env(ECO_NETS)]
set nets [split [string trim [read $handle]] "\n"]
close $handle
set xs {}
set ys {}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in $::env(IMAGE_DEF)" }
    gui::highlight_net $name 2
    foreach iterm [$net getITerms] {
        set bounds [[$iterm getInst] getBBox]
        lappend xs [$bounds xMin] [$bounds xMax]
        lappend ys [$bounds yMin] [$bounds yMax]
    }
}
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

# SPARE CELLS
# Used spares in green, the rest of their groups and every other spare in magenta.
set handle [open $::env(ECO_PATCH)]
set used {}
foreach line [split [read $handle] "\n"] {
    set words [regsub {#.*} $line {}]
    if {[llength $words] == 3 && [string match spare_* [lindex $words 0]]} { lappend used [lindex $words 0] }
}
close $handle
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $used} {
        gui::highlight_inst $name 0
    } elseif {[string match spare_* $name]} {
        gui::highlight_inst $name 6
    }
}

# LABELS
set groups [lsort -unique [lmap name $used { regsub {_[a-z0-9]+_?[0-9]*$} $name {} }]]
foreach group $groups {
    set tie [[$block findInst ${group}_tielo] getBBox]
    gui::add_label [expr {[$tie xMin] / $dbu}] [expr {[$tie yMin] / $dbu - 1.5}] "$group: used spares green, free spares magenta, changed nets cyan"
}

# PICTURE
set margin 3.0
save_image -area [list [expr {[lindex $box 0] / $dbu - $margin}] [expr {[lindex $box 1] / $dbu - $margin}] \
    [expr {[lindex $box 2] / $dbu + $margin}] [expr {[lindex $box 3] / $dbu + $margin}]] \
    -width 1600 [file normalize $::env(IMAGE_FILE)]
