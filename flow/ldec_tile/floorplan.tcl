source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE
set area [expr {[design_area] + [scan_swap_area $scan_swaps $scan_mux_flops $scan_mux_master]}]
if {$die_height eq {}} {
    set core_height [expr {$area / $target_utilization / ($die_width - 2 * $core_margin)}]
    set die_height [expr {ceil($core_height / 2.16) * 2.16 + 2 * $core_margin}]
}
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "outline: %.0f um2 of cells and macros after scan, die %.2f x %.2f um, %.1f%% of the core" \
    $area $die_width $die_height [expr {100.0 * $area / $core_area}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# MACRO ROW
# Banks pair up across a pin channel, so the west bank of each pair is mirrored and its M4 pins face
# east. The log is mirrored too and faces the east core edge. Backs stand a halo apart, and the width
# left over is shared by the three channels that hold pins.
proc snap {value grid} { expr {round(round($value / $grid) * $grid * 1000) / 1000.0} }

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

set banks [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    $inst getName
}]]
set logs [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $log_master} continue
    $inst getName
}]
if {[llength $banks] != 4 || [llength $logs] != 1} {
    error "expected four $bank_master and one $log_master, found [llength $banks] and [llength $logs]"
}

set macro_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($dbu)}]
set channel [expr {($core_x1 - $core_x0 - 5 * $macro_width - 3 * $back_gap) / 3}]
if {$channel < 4 || $channel > 12} { error "core width gives pin channels of $channel um" }

# The M3 to M5 tracks and the sites line up every 0.432 um, and the rows and M4 tracks every 2.16 um.
set y [snap [expr {$core_y0 + $south_gap}] 2.16]
set x [snap [expr {$core_x0 + $back_gap}] 0.432]
set plan {}
foreach {name orient gap} [list \
        [lindex $banks 0] MY $channel \
        [lindex $banks 1] R0 $back_gap \
        [lindex $banks 2] MY $channel \
        [lindex $banks 3] R0 $back_gap \
        [lindex $logs 0]  MY 0] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
    lappend plan "$name $orient ($x, $y)"
    set x [snap [expr {$x + $macro_width + $gap}] 0.432]
}
puts "macro row: [join $plan {, }]"
puts [format "pin channels: %.2f um" $channel]

# KEEP-OUTS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# PINS
set pin_count [place_edge_pins $pin_groups $pin_edge $pin_layers $pin_span $pin_depth]
puts "pins: $pin_count on the $pin_edge edge"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN CELLS
scan_swap $scan_swaps $scan_mux_flops $scan_mux_master $scan_inv_master scan_en

save_stage $results 2_1_floorplan
