# PLAN
set min_aspect   1.30
set max_aspect   1.37
set max_channel  12.0
set tile_master  ldec_tile
set phy_master   rx_phy
set tile_columns 4

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
read_lef $::env(TILE_LEF)
read_lef $::env(PHY_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} { incr passed; puts "PASS $name: $detail" } else { incr failed; puts "FAIL $name: $detail" }
}

proc um {value} { expr {$value / $::dbu} }

set die [$block getDieArea]
set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]

# ASPECT
set aspect [expr {$die_width / $die_height}]
verdict [expr {$aspect >= $min_aspect && $aspect <= $max_aspect}] aspect \
    [format "die %.3f x %.3f um, %.3f:1 (plan %.2f to %.2f)" $die_width $die_height $aspect $min_aspect $max_aspect]

# TILES
# Two rows of four: the south row in R0 and the north row mirrored about X, so both pin edges face
# the spine between them.
set tiles {}
set phys {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} { lappend tiles $inst }
    if {$master eq $phy_master} { lappend phys $inst }
}
set rows [dict create]
foreach inst $tiles {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [$inst getOrient] [$inst getName]]
}
set row_keys [lsort -integer [dict keys $rows]]
set shape_ok [expr {[llength $tiles] == 2 * $tile_columns && [llength $row_keys] == 2}]
if {$shape_ok} {
    foreach y $row_keys orient {R0 MX} {
        set row [dict get $rows $y]
        if {[llength $row] != $tile_columns} { set shape_ok 0 }
        foreach tile $row { if {[lindex $tile 2] ne $orient} { set shape_ok 0 } }
    }
}
verdict $shape_ok tile_rows [format "%d tiles in %d rows, south R0 and north MX expected" [llength $tiles] [llength $row_keys]]

# CHANNELS
# Between neighbouring tiles of a row and from the outer tiles and rows to the die edge.
set widest 0.0
set widest_at none
if {$shape_ok} {
    foreach y $row_keys {
        set row [lsort -real -index 0 [dict get $rows $y]]
        set edge [um [$die xMin]]
        foreach tile $row {
            set gap [expr {[lindex $tile 0] - $edge}]
            if {$gap > $widest} { set widest $gap; set widest_at "west of [lindex $tile 3]" }
            set edge [lindex $tile 1]
        }
        set gap [expr {[um [$die xMax]] - $edge}]
        if {$gap > $widest} { set widest $gap; set widest_at "east of [lindex [lindex $row end] 3]" }
    }
    set south [lindex [dict get $rows [lindex $row_keys 0]] 0 3]
    set north [lindex [dict get $rows [lindex $row_keys 1]] 0 3]
    set south_gap [um [expr {[lindex $row_keys 0] - [$die yMin]}]]
    set north_top [[[$block findInst $north] getBBox] yMax]
    set north_gap [um [expr {[$die yMax] - $north_top}]]
    foreach gap [list $south_gap $north_gap] side {south north} {
        if {$gap > $widest} { set widest $gap; set widest_at "$side of the tile rows" }
    }
}
verdict [expr {$shape_ok && $widest <= $max_channel}] channels \
    [format "widest %.3f um (%s), limit %.1f" $widest $widest_at $max_channel]

# PHY
# On the west edge, inside the spine band between the two tile rows.
set phy_ok 0
set phy_detail "found [llength $phys] $phy_master"
if {[llength $phys] == 1 && $shape_ok} {
    set box [[lindex $phys 0] getBBox]
    set spine_y0 [[[$block findInst $south] getBBox] yMax]
    set spine_y1 [lindex $row_keys 1]
    set west_gap [um [expr {[$box xMin] - [$die xMin]}]]
    set phy_ok [expr {$west_gap <= 2.0 && [$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1}]
    set phy_detail [format "x %.3f from the west edge, y %.3f to %.3f in a spine of %.3f to %.3f um" \
        $west_gap [um [$box yMin]] [um [$box yMax]] [um $spine_y0] [um $spine_y1]]
}
verdict $phy_ok phy $phy_detail

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
