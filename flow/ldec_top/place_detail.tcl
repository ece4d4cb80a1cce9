source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns

# CELL MIX
# SLVT may take at most 28% of the cells, not counting taps and macros.
set mix [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} { dict incr mix $vt }
}
set cells [tcl::mathop::+ {*}[dict values $mix]]
puts [format "cells: %d placed, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $mix L] [dict get $mix R] [dict get $mix SL] [expr {100.0 * [dict get $mix SL] / $cells}]]

save_stage $results 3_2_place
