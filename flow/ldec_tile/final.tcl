set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# FILL
# Plain fillers only. They carry nothing but the rails, so they can go in after routing without
# breaking spacing to the wires.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Every site of every row must hold a cell, taps included.
set block [ord::get_db_block]
set row_width [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set cell_width [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict incr cell_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set empty_sites 0
dict for {y width} $row_width {
    set used [expr {[dict exists $cell_width $y] ? [dict get $cell_width $y] : 0}]
    incr empty_sites [expr {($width - $used) / $site_width}]
}
puts "fill: $empty_sites empty sites in [llength [$block getRows]] rows"

# CHECKS
puts "route violations: [route_violations $results/6_final_drc.rpt]"
puts "antennas: [check_antennas] nets over the rules"
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUT
write_db $results/ldec_tile.odb
write_def $results/ldec_tile.def
write_verilog $results/ldec_tile.v
