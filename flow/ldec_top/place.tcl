source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The spine holds little logic for its area, so a low target density keeps
# the placer from packing it against the tile pins.
global_placement -timing_driven -density $place_density
save_stage $results 3_1_place_gp

# SCAN STITCH
# Top chain c passes tile c/2 on its chains 2(c%2) and 2(c%2)+1, as the RTL
# connects them, and the top's own scan cells follow behind the tile, between
# its last chain output and the scan_out port. The tile's scan inputs keep
# their RTL drivers. The top's scan cells are split into equal groups by
# location, one group a chain, and each group is walked from the tile's pin.
# The four chains of a tile column take the cells nearest that column, the
# south tile's chains the southern half of them.
set cells {}
foreach cell [scan_cells] {
    lassign [[lindex $cell 0] getLocation] x y
    lappend cells [list {*}$cell $x $y]
}
set cells [lsort -integer -index 2 $cells]
set total [llength $cells]
set lengths {}
for {set column 0} {$column < $scan_columns} {incr column} {
    set from [expr {$column * $total / $scan_columns}]
    set to [expr {($column + 1) * $total / $scan_columns - 1}]
    set group [lsort -integer -index 3 [lrange $cells $from $to]]
    set size [llength $group]
    # Chains of tile column c: 2c and 2c+1 (south tile), 2c+8 and 2c+9 (north tile).
    set chains [list [expr {2 * $column}] [expr {2 * $column + 1}] [expr {2 * $column + 8}] [expr {2 * $column + 9}]]
    foreach chain $chains part {0 1 2 3} {
        set segment [lrange $group [expr {$part * $size / 4}] [expr {($part + 1) * $size / 4 - 1}]]
        set tile [$block findInst "u_tile_[expr {$chain / 2}]"]
        set tile_pin [$tile findITerm "scan_out\[[expr {2 * ($chain % 2) + 1}]\]"]
        set net [$tile_pin getNet]
        if {$net eq "NULL"} { error "scan: [$tile getName] chain output of scan_out\[$chain\] is open" }
        # The placer may have buffered the port, so the segment takes over every load of the tile's pin.
        # A net that still carries the port's name is renamed, or the netlist would drive the port twice.
        if {[llength [$net getBTerms]]} { $net rename "[$tile getName]_scan_out_[expr {2 * ($chain % 2) + 1}]" }
        set loads [concat [$net getBTerms] [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]]

        # Nearest neighbour from the tile's pin.
        set box [$tile_pin getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set order {}
        while {[llength $segment]} {
            set best 0
            set best_distance inf
            set index 0
            foreach cell $segment {
                set distance [expr {abs([lindex $cell 2] - $px) + abs([lindex $cell 3] - $py)}]
                if {$distance < $best_distance} { set best $index; set best_distance $distance }
                incr index
            }
            set cell [lindex $segment $best]
            lappend order $cell
            set segment [lreplace $segment $best $best]
            lassign [lrange $cell 2 3] px py
        }

        # The segment's last cell ends the chain, so it must not be a synchronizer's first stage.
        set keep [expr {[llength $order] - 1}]
        while {$keep >= 0 && [matches_any [[lindex $order $keep 0] getName] $sync_first_stage]} { incr keep -1 }
        if {$keep < 0} { error "scan: chain $chain holds only synchronizer stages" }
        set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]

        foreach load $loads { $load disconnect }
        foreach cell $order {
            lassign $cell inst scan_pin
            $scan_pin disconnect
            $scan_pin connect $net
            set net [output_net $inst QN]
        }
        foreach load $loads { $load connect $net }
        lappend lengths [llength $order]
    }
}
puts "scan: top segments of [join $lengths {, }] cells, $total in all"

save_stage $results 3_1_place_scan
