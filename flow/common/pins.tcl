# Ports matching the patterns, in the order given, bus bits in index order.
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]]
        if {![llength $matched]} { error "no port matches $pattern" }
        foreach name $matched { if {$name ni $names} { lappend names $name } }
    }
    return $names
}

# Nearest track of a vertical layer to x (dbu).
proc track_near {layer x} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid $layer]
    set best {}
    foreach track [$grid getGridX] {
        if {$best eq {} || abs($track - $x) < abs($best - $x)} { set best $track }
    }
    return $best
}

# Spread ports evenly over the middle share of the top or bottom edge, alternating the layers.
proc place_edge_pins {patterns edge layers share depth} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] - [$die xMin]}]
    set names [ordered_ports $patterns]
    set count [llength $names]
    set first [expr {[$die xMin] + $width * (1.0 - $share) / 2}]
    set step [expr {$width * $share / $count}]
    set y [expr {$edge eq "top" ? [$die yMax] - $depth * $dbu / 2 : [$die yMin] + $depth * $dbu / 2}]

    set index 0
    foreach name $names {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        set x [track_near $layer [expr {round($first + ($index + 0.5) * $step)}]]
        set pin_width [expr {[$layer getWidth] / double($dbu)}]
        place_pin -pin_name $name -layer $layer_name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -pin_size [list $pin_width $depth] -force_to_die_boundary
        incr index
    }
    return $count
}
