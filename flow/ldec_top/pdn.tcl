source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PHY OUTLINE
set phy [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $phy_master} continue
    set inst
}] 0]
set phy_box [$phy getBBox]
set phy_x0 [expr {[$phy_box xMin] / double($dbu)}]
set phy_x1 [expr {[$phy_box xMax] / double($dbu)}]
set phy_y0 [expr {[$phy_box yMin] / double($dbu)}]
set phy_y1 [expr {[$phy_box yMax] / double($dbu)}]
set tile_height [expr {[[[ord::get_db] findMaster $tile_master] getHeight] / double($dbu)}]
set spine_y0 [expr {$tile_south_y + $tile_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]

# KEEP-OUTS
# The mesh is cut over the PHY's west part, where its analog bumps stand.
set cut_x1 [expr {$phy_x0 + $phy_bump_cut}]
foreach layer {M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [um $phy_x0] [um $phy_y0] [um $cut_x1] [um $phy_y1]
}

# The strips north and south of the PHY carry its own M7 stripes further
# out, so the core's M7 stays out of them until the grid is built.
set feed_obstructions {}
foreach {y0 y1} [list $spine_y0 $phy_y0 $phy_y1 $spine_y1] {
    lappend feed_obstructions [odb::dbObstruction_create $block [$tech findLayer M7] \
        [um [expr {$phy_x0 - $phy_halo}]] [um $y0] [um [expr {$phy_x1 + $phy_halo}]] [um $y1]]
}

# CORE GRID
# Rails on M1 and M2, M5 and M6 under the cells, M7 over the tiles onto
# their M6 pins, and the M8 and M9 mesh under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 1.35 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 1.35 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own cut spacing on V6 and V8 breaks the deck's rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
define_pdn_grid -macro -name tiles -cells $tile_master -voltage_domains CORE -halo $tile_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -macro -name phy -cells $phy_master -voltage_domains CORE -halo $phy_halo
add_pdn_connect -grid phy -layers {M7 M8}

pdngen

# PHY FEED
# Each PHY stripe runs on through the strip beside it, across the strip's
# M8 straps, which the bumps on the cut's north and south sides feed. The
# extensions stop a halo short of the tiles, where the core's M7 ends.
foreach obstruction $feed_obstructions { odb::dbObstruction_destroy $obstruction }
set extensions 0
foreach iterm [$phy getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set swire [lindex [$net getSWires] 0]
    foreach shape [$iterm getGeometries] {
        lassign $shape layer pin_box
        if {[$layer getName] ne "M7"} continue
        foreach {y0 y1} [list [um [expr {$spine_y0 + $tile_halo}]] [$phy_box yMin] [$phy_box yMax] [um [expr {$spine_y1 - $tile_halo}]]] {
            odb::dbSBox_create $swire $layer [$pin_box xMin] $y0 [$pin_box xMax] $y1 STRIPE
            incr extensions
        }
    }
}
puts "phy feed: $extensions M7 extensions"

pdngen -reset
define_pdn_grid -existing -name phy_feed
add_pdn_connect -grid phy_feed -layers {M7 M8}
pdngen

# BUMPS
# Bumps stand on a 40 um array centred on the cut, with the nets in a
# checkerboard. The cut's own site is left out, and each of its north,
# south and east neighbours holds a pair of both nets. The feed points are
# the M9 straps under each bump.
proc strap_centres {net layer} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box getDY] > [$box getDX]} { lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] }
        }
    }
    return [lsort -unique -integer $centres]
}

set die [$block getDieArea]
set cut_x [expr {($phy_x0 + $cut_x1) / 2}]
set cut_y [expr {($phy_y0 + $phy_y1) / 2}]
set bumps {}
for {set i -1} {$cut_x + $i * $bump_pitch < $die_width} {incr i} {
    for {set j -5} {$cut_y + $j * $bump_pitch < $die_height} {incr j} {
        set x [expr {$cut_x + $i * $bump_pitch}]
        set y [expr {$cut_y + $j * $bump_pitch}]
        if {$x < $bump_size / 2 || $y < $bump_size / 2 || $x > $die_width - $bump_size / 2 || $y > $die_height - $bump_size / 2} continue
        if {$i == 0 && $j == 0} continue
        set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        if {($i == 0 && abs($j) == 1)} {
            lappend bumps [list VDD [expr {$x - $bump_pitch / 4}] $y] [list VSS [expr {$x + $bump_pitch / 4}] $y]
        } elseif {$i == 1 && $j == 0} {
            lappend bumps [list VDD $x [expr {$y - $bump_pitch / 4}]] [list VSS $x [expr {$y + $bump_pitch / 4}]]
        } else {
            lappend bumps [list $net $x $y]
        }
    }
}

set sources {VDD {} VSS {}}
foreach net {VDD VSS} { set straps($net) [strap_centres $net M9] }
foreach bump $bumps {
    lassign $bump net x y
    foreach centre $straps($net) {
        set strap_x [expr {$centre / double($dbu)}]
        if {abs($strap_x - $x) > $bump_size / 2} continue
        foreach dy {-6 -2 2 6} {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
        }
    }
}
set out [open $results/power_sources.toml w]
puts $out "# Generated by flow/ldec_top/pdn.tcl from the outline; make top-power-sources copies it here."
puts $out "\[power\]"
foreach net {VDD VSS} { puts $out "sources.$net = \[[join [dict get $sources $net] {, }]\]" }
close $out
set out [open $reports/bumps.txt w]
foreach bump $bumps { puts $out $bump }
close $out
puts "bumps: [llength $bumps], feed points: VDD [llength [dict get $sources VDD]], VSS [llength [dict get $sources VSS]]"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $results 2_2_pdn
