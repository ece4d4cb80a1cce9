set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

set mode $::env(SDC_MODE)
puts "mode $mode, corner $corner"
set block [ord::get_db_block]

proc worst {paths} {
    set slack inf
    foreach path $paths { set slack [expr {min($slack, [get_property $path slack])}] }
    return $slack
}
proc spread {values} {
    set values [lsort -real $values]
    return [list [lindex $values 0] [lindex $values end]]
}

# SLACK
report_corner_slack $corners
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCKS
# A tile's flops see its clock pin's arrival plus the tree inside it, which
# its Liberty gives as the clock tree path.
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
foreach clock {clk axi_clk} {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    lassign [spread $late] late_min late_max
    lassign [spread $early] early_min early_max
    puts [format "clock %s: %d top flops, early %.1f to %.1f ps, late %.1f to %.1f ps latency" \
        $clock [llength $late] $early_min $early_max $late_min $late_max]
}
foreach pin [get_pins {u_tile_*/clk u_phy/clk}] {
    puts [format "clock pin %s: early %.1f, late %.1f ps latency" [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# PHY INTERFACE
set rx_data [get_pins u_phy/rx_data*]
set controls [get_pins {u_phy/rx_enable* u_phy/rx_reset* u_phy/rx_invert*}]
puts [format "phy rx_data: setup %.1f ps, hold %.1f ps slack" \
    [worst [find_timing_paths -from $rx_data -path_delay max -group_path_count 100]] \
    [worst [find_timing_paths -from $rx_data -path_delay min -group_path_count 100]]]
puts [format "phy controls: setup %.1f ps, hold %.1f ps slack" \
    [worst [find_timing_paths -to $controls -path_delay max -group_path_count 100]] \
    [worst [find_timing_paths -to $controls -path_delay min -group_path_count 100]]]
report_checks -from $rx_data -path_delay min -format full_clock_expanded -digits 1
report_checks -to $controls -path_delay min -format full_clock_expanded -digits 1

# CELLS
set counts [dict create cells 0 fill 0 taps 0 macros 0 L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        dict incr counts fill
    } else {
        dict incr counts cells
        if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} { dict incr counts $vt }
    }
}
dict with counts {
    puts [format "cells: %d standard cells (LVT %d, RVT %d, SLVT %d, %.1f%% SLVT), %d taps, %d fillers and decaps, %d macros" \
        $cells $L $R $SL [expr {100.0 * $SL / $cells}] $taps $fill $macros]
}
