set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(TILE_SPEF)
set mode $::env(SDC_MODE)

# SLACK
puts "mode $mode, corner $corner"
report_corner_slack $corner
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# CELLS
# Fillers and taps are counted apart, and the SLVT share is taken over the other standard cells.
if {$mode eq "func" && $corner eq "SS"} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set mix [dict create L 0 R 0 SL 0]
    set counts [dict create cells 0 taps 0 fillers 0 macros 0]
    set areas [dict create cells 0.0 taps 0.0 macros 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[$master getName] in $fill_cells} {
            dict incr counts fillers
            continue
        } else {
            set kind cells
            if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} { dict incr mix $vt }
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells [dict get $counts cells]
    puts [format "cells: %d standard cells (LVT %d, RVT %d, SLVT %d, %.1f%% SLVT), %d taps, %d fillers, %d macros" \
        $cells [dict get $mix L] [dict get $mix R] [dict get $mix SL] [expr {100.0 * [dict get $mix SL] / $cells}] \
        [dict get $counts taps] [dict get $counts fillers] [dict get $counts macros]]
    puts [format "utilization: %.1f%% of a %.0f um2 core (cells %.0f, taps %.0f, macros %.0f um2)" \
        [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}] $core_area \
        [dict get $areas cells] [dict get $areas taps] [dict get $areas macros]]
}
