source [file join [file dirname [info script]] setup.tcl]

# PORT BUFFERS
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design
report_worst_slack -max
report_wns
report_tns
# Legalization moves cells after the repair, so it keeps a little slack in hand.
repair_timing -setup -setup_margin 20

# BARE INPUTS
# buffer_ports skips an input that synthesis has buffered already, and repair may then take that
# buffer out, as it did on rst_n in the first layout of release 3.0. Sign-off wants a buffer behind
# every port, so a bare input gets one here, kept from later repair.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [regsub -all {\W} [$bterm getName] _]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -buffer_name input_$name -net_name input_$name
    set_dont_touch [get_cells input_${name}*]
    puts "port buffer: added on [$bterm getName]"
}

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELL MIX
# SLVT may take at most 28% of the cells, not counting taps and macros.
set mix [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} { dict incr mix $vt }
}
set cells [tcl::mathop::+ {*}[dict values $mix]]
puts [format "cells: %d placed, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $mix L] [dict get $mix R] [dict get $mix SL] [expr {100.0 * [dict get $mix SL] / $cells}]]

save_stage $results 3_2_place
