foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# VIEW
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

# The viewer has no size yet in a batch run, so the area is given: the die and a margin in um.
proc save_picture {width margin} {
    global die dbu
    set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
        [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]
    save_image -area $area -width $width [file normalize $::env(IMAGE_FILE)]
}
