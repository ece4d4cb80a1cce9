set ::clock_tree_built 1
source $::env(FLOW_SETUP)
set_propagated_clock [all_clocks]
set design [[ord::get_db_block] getName]

# FILL
# Where a level lists decap cells, they take the large gaps first. Their M1
# lies inside the cell, and the router's fresh check below catches any clash
# with the wires.
filler_placement [concat $decap_cells $fill_cells]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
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
write_db $results/$design.odb
write_def $results/$design.def
write_verilog $results/$design.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
