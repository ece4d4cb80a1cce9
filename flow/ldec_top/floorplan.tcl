source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc snap {value grid} { expr {round(round($value / $grid) * $grid * 1000) / 1000.0} }
proc um {value} { expr {round($value * $::dbu)} }

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

set tile_width  [expr {[[[ord::get_db] findMaster $tile_master] getWidth] / double($dbu)}]
set tile_height [expr {[[[ord::get_db] findMaster $tile_master] getHeight] / double($dbu)}]
set spine_y0 [expr {$tile_south_y + $tile_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
puts [format "spine: y %.3f to %.3f um" $spine_y0 $spine_y1]

# A larger tile abstract must still leave the rows inside the core.
set rows_x1 [expr {$tile_west + $tile_columns * $tile_width + ($tile_columns - 1) * $tile_gap}]
set rows_y1 [expr {$spine_y1 + $tile_height}]
if {$rows_x1 > $die_width - $core_margin || $rows_y1 > $die_height - $core_margin} {
    error [format "tiles of %.3f x %.3f um leave the core" $tile_width $tile_height]
}

# TILES
# Tiles 0 to 3 form the south row, west to east, with their pin edge (north)
# on the spine. Tiles 4 to 7 form the north row, mirrored about X, so their
# pin edge faces the spine too.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    if {![regexp {([0-9]+)$} [$inst getName] -> index]} { error "tile [$inst getName] has no index" }
    dict set tiles $index $inst
}
if {[dict size $tiles] != 2 * $tile_columns} {
    error "expected [expr {2 * $tile_columns}] $tile_master, found [dict size $tiles]"
}

set tile_pin_x {}
dict for {index inst} $tiles {
    set column [expr {$index % $tile_columns}]
    set x [snap [expr {$tile_west + $column * ($tile_width + $tile_gap)}] 0.432]
    if {$index < $tile_columns} {
        set y $tile_south_y
        set orient R0
    } else {
        set y $spine_y1
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    dict set tile_pin_x $index [expr {$x + $tile_width / 2}]
    puts [format "%s %s (%.3f, %.3f)" [$inst getName] $orient $x $y]
}

# PHY
# The PHY closes the spine's west end on the west edge, centred in the band.
set phys [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $phy_master} continue
    set inst
}]
if {[llength $phys] != 1} { error "expected one $phy_master, found [llength $phys]" }
set phy [lindex $phys 0]
set phy_height [expr {[[$phy getMaster] getHeight] / double($dbu)}]
set phy_width  [expr {[[$phy getMaster] getWidth] / double($dbu)}]
set phy_y0 [snap [expr {($spine_y0 + $spine_y1 - $phy_height) / 2}] $phy_grid]
set phy_y1 [expr {$phy_y0 + $phy_height}]
place_macro -macro_name [$phy getName] -location [list $phy_x $phy_y0] -orientation R0
$phy setPlacementStatus FIRM
puts [format "%s R0 (%.3f, %.3f)" [$phy getName] $phy_x $phy_y0]

# KEEP-OUTS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [um [expr {[$inst getName] eq [$phy getName] ? $phy_halo : $tile_halo}]]
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# CAPTURE FLOPS
# rx_data, the PHY controls and the first synchronizer stages are clocked
# beside the PHY's pins, in a band along its east edge.
set capture [lmap inst [$block getInsts] {
    if {![regexp $capture_pattern [$inst getName]]} continue
    set inst
}]
if {![llength $capture]} { error "no cell matches $capture_pattern" }
set capture_x0 [expr {$phy_x + $phy_width + $phy_halo}]
set region [odb::dbRegion_create $block rx_capture]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um $capture_x0] [um $phy_y0] [um [expr {$capture_x0 + $capture_width}]] [um $phy_y1]
set group [odb::dbGroup_create $region rx_capture]
foreach inst $capture { $group addInst $inst }
puts [format "rx_capture: %d cells in x %.1f to %.1f" [llength $capture] $capture_x0 [expr {$capture_x0 + $capture_width}]]

# SPINE STAGES
# Each tile's two beat stages sit in the half of the spine next to that
# tile: the east stage at the middle of the tile's pin edge, the west stage
# halfway between the tile router and it. Regions are inclusive, so other
# logic may share them.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set stages {}
# Clock gates stay out of the groups, because the tree builder places them
# with the clock tree and may leave them outside a stage's region.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match "ICG*" [[$inst getMaster] getName]]} continue
    if {[regexp "^$stage_pattern" [$inst getName] -> side index]} {
        dict lappend stages $side,$index $inst
    }
}
if {[dict size $stages] != 4 * $tile_columns} {
    error "expected [expr {4 * $tile_columns}] spine stages, found [dict size $stages]"
}
dict for {key insts} $stages {
    lassign [split $key ,] side index
    set pin_x [dict get $tile_pin_x $index]
    set centre [expr {$side eq "east" ? $pin_x : ($router_x + $pin_x) / 2}]
    set x0 [expr {max($core_x0, $centre - $stage_width / 2)}]
    set x1 [expr {min($core_x1, $centre + $stage_width / 2)}]
    if {$index < $tile_columns} {
        set y0 [expr {$spine_y0 + $tile_halo}]
        set y1 [expr {$y0 + $stage_depth}]
    } else {
        set y1 [expr {$spine_y1 - $tile_halo}]
        set y0 [expr {$y1 - $stage_depth}]
    }
    set name "spine_${side}_$index"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts [format "%s: %d cells in x %.1f to %.1f, y %.1f to %.1f" $name [llength $insts] $x0 $x1 $y0 $y1]
}

# PINS
proc expand_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} { error "no port matches $pattern" }
        foreach port $ports { lappend names [get_full_name $port] }
    }
    return [lsort -unique -dictionary $names]
}
set edge_gap 1.0
set_io_pin_constraint -pin_names [expand_ports $west_north_pins] \
    -region left:[expr {$phy_y1 + $phy_halo + $edge_gap}]-[expr {$spine_y1 - $edge_gap}]
set_io_pin_constraint -pin_names [expand_ports $west_south_pins] \
    -region left:[expr {$spine_y0 + $edge_gap}]-[expr {$phy_y0 - $phy_halo - $edge_gap}]
set_io_pin_constraint -pin_names [expand_ports $east_pins] \
    -region right:[expr {$spine_y0 + $edge_gap}]-[expr {$spine_y1 - $edge_gap}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# SCAN CELLS
scan_swap $scan_swaps $scan_mux_flops $scan_mux_master $scan_inv_master scan_en

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $tile_halo -halo_width_y $tile_halo

save_stage $results 2_1_floorplan
