source $::env(FLOW_SETUP)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

# GROUP
# Members stand west to east in two rows, so that a group fits the pin channels between the SRAMs.
# Every input pin of a member is held by the tie-low.
set row_width {0 0}
foreach {role master_name row} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    dict set masters $role $master
    lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_width]
puts [format "spares: groups of %d cells in two rows, %.3f um wide" [expr {[llength $spare_cells] / 3}] [um $group_width]]

# LEGALIZE
# The placer leaves cells over macros and out of their regions, and legalization can move them tens
# of um. Legal places are where the flops will stay, so the groups are chosen from them, and the next
# stage legalizes again around the groups.
detailed_placement

# ROWS AND OBSTACLES
# Macros with their keep-outs, taps and any fixed cell block a row segment. Placed cells do not, since
# the next legalization moves them off the groups.
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? round($spare_macro_clearance * $dbu) : 0}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
# Inclusive regions let other cells in, exclusive ones do not.
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A candidate is a row segment one group wide, on a grid of spare_step in x and every
# spare_row_step-th row, clear of every obstacle.
proc row_is_clear {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

set step [expr {round($spare_step * $dbu)}]
set core_y0 [[$block getCoreArea] yMin]
set rows_at [dict create]
foreach row [$block getRows] { dict lappend rows_at [[$row getBBox] yMin] $row }
set candidates {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set y0 [$box yMin]
    if {(($y0 - $core_y0) / $height) % $spare_row_step} continue
    if {![dict exists $rows_at [expr {$y0 + $height}]]} continue
    # Rows are cut at the macros, so the group's upper row is whichever segment overlaps this one.
    foreach upper [dict get $rows_at [expr {$y0 + $height}]] {
        set y1 [expr {$y0 + 2 * $height}]
        set x_min [expr {max([$box xMin], [[$upper getBBox] xMin])}]
        set x_max [expr {min([$box xMax], [[$upper getBBox] xMax])}]
        for {set x [expr {$x_min + $step}]} {$x + $group_width <= $x_max - $step} {incr x $step} {
            set x [expr {$x_min + (($x - $x_min) / $site) * $site}]
            if {![row_is_clear $x $y0 [expr {$x + $group_width}] $y1]} continue
            lappend candidates [list [expr {$x + $group_width / 2}] [expr {$y0 + $height}] $x $y0 \
                [list [$row getOrient] [$upper getOrient]] $height]
        }
    }
}
puts "spares: [llength $candidates] candidate places"

# FUNCTION FLOPS
# Flops are binned on a fine grid, each bin at the centre of its flops' box. The bin's half-size goes
# into the distance margin.
set bin [expr {round($spare_bin * $dbu)}]
set bins [dict create]
set flops 0
foreach inst [$block getInsts] {
    if {![matches_any [[$inst getMaster] getName] $spare_flop_masters]} continue
    if {[string match $spare_prefix* [$inst getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins "[expr {$cx / $bin}] [expr {$cy / $bin}]" [list $cx $cy]
    incr flops
}
set points {}
dict for {key list} $bins {
    set xs [lmap p $list { lindex $p 0 }]
    set ys [lmap p $list { lindex $p 1 }]
    lappend points [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] [llength $list]]
}
puts "spares: $flops function flops in [llength $points] bins"

# COVER
# Each candidate reaches the bins whose centre lies within the placement reach of the group's centre.
# The placement reach leaves room for the group's half width, the bin and later legalization moves
# within the rule's 30 um.
set reach [expr {round($spare_place_reach * $dbu)}]
set covers {}
set index 0
foreach candidate $candidates {
    lassign $candidate gx gy
    set list {}
    set point_index 0
    foreach point $points {
        lassign $point px py
        if {abs($px - $gx) + abs($py - $gy) <= $reach} { lappend list $point_index }
        incr point_index
    }
    lappend covers $list
    incr index
}

# Greedy cover: the candidate that reaches the most flops not yet reached, until every flop is.
# Candidates within spare_spacing of a chosen group are dropped, so groups never crowd one spot.
set open [dict create]
set point_index 0
foreach point $points { dict set open $point_index [lindex $point 2]; incr point_index }
set chosen {}
set spacing [expr {round($spare_spacing * $dbu)}]
proc too_close {candidate} {
    lassign $candidate gx gy
    foreach index $::chosen {
        lassign [lindex $::candidates $index] cx cy
        if {abs($cx - $gx) + abs($cy - $gy) < $::spacing} { return 1 }
    }
    return 0
}
while {[dict size $open]} {
    set best -1
    set best_count 0
    set index 0
    foreach list $covers {
        set count 0
        foreach point $list { if {[dict exists $open $point]} { incr count [dict get $open $point] } }
        if {$count > $best_count && ![too_close [lindex $candidates $index]]} {
            set best $index
            set best_count $count
        }
        incr index
    }
    if {$best < 0} {
        foreach point [dict keys $open] { puts "spares: unreached bin at [lmap v [lrange [lindex $points $point] 0 1] { um $v }]" }
        error "spares: [dict size $open] flop bins lie beyond reach of any free place"
    }
    lappend chosen $best
    foreach point [lindex $covers $best] { dict unset open $point }
}
set covering [llength $chosen]

# SPREAD
# Groups beyond those the rule needs go where the distance to the nearest group is largest. With
# spare_spread_near_flops they keep to the candidates that reach some flop, so they follow the logic,
# and without it they may go to any free place, channels without flops included.
while {[llength $chosen] < $spare_min_groups} {
    set best -1
    set best_distance -1
    set index 0
    foreach candidate $candidates list $covers {
        if {([llength $list] || !$spare_spread_near_flops) && $index ni $chosen} {
            lassign $candidate gx gy
            set nearest inf
            foreach other $chosen {
                lassign [lindex $candidates $other] cx cy
                set nearest [expr {min($nearest, abs($cx - $gx) + abs($cy - $gy))}]
            }
            if {$nearest > $best_distance} { set best $index; set best_distance $nearest }
        }
        incr index
    }
    if {$best < 0} { error "spares: no free place for group [llength $chosen]" }
    lappend chosen $best
}
puts "spares: [llength $chosen] groups, $covering of them needed to reach every flop"

# PLACE AND TIE
# Groups are numbered from south-west, row by row. Each member keeps the row's orientation, is fixed
# (FIRM in the database, FIXED in DEF) and is marked dont_touch, so no later stage sizes, moves,
# removes or buffers it.
set order [lsort -command {apply {{a b} {
    lassign [lindex $::candidates $a] ax ay
    lassign [lindex $::candidates $b] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $chosen]
set group 0
set spare_insts {}
set spare_nets {}
foreach index $order {
    lassign [lindex $candidates $index] gx gy x y orients height
    set prefix [format "%sg%02d_" $spare_prefix $group]
    set hold [odb::dbNet_create $block ${prefix}low]
    lappend spare_nets $hold
    set next_x [list $x $x]
    foreach {role master_name row} $spare_cells {
        set master [dict get $masters $role]
        set inst [odb::dbInst_create $block $master $prefix$role]
        $inst setOrient [lindex $orients $row]
        $inst setLocation [lindex $next_x $row] [expr {$y + $row * $height}]
        $inst setPlacementStatus FIRM
        lset next_x $row [expr {[lindex $next_x $row] + [$master getWidth]}]
        lappend spare_insts $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$role eq $spare_tie_role && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $hold }
            if {[$mterm getIoType] eq "INPUT"} { $iterm connect $hold }
        }
    }
    incr group
}
global_connect

set_dont_touch [get_cells $spare_prefix*]
set_dont_touch [get_nets $spare_prefix*]

# LIST
# The list of every spare as placed, which the later checks compare with the final layout.
set fh [open $results/spares.csv w]
puts $fh "instance,cell,x_um,y_um,orientation"
foreach inst $spare_insts {
    lassign [$inst getLocation] x y
    puts $fh [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
}
close $fh
puts "spares: [llength $spare_insts] cells in $group groups"

save_stage $results 3_1_spares
