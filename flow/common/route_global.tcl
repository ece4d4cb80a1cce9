set ::clock_tree_built 1
source $::env(FLOW_SETUP)
set_propagated_clock [all_clocks]
# A level with a clock trunk of its own keeps it on its layers.
if {[info exists trunk_layers]} { route_on_layers [trunk_nets] $trunk_layers }

# GLOBAL ROUTE
# M8 and M9 carry only the power mesh.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_corner_slack $corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_repair.rpt

# ANTENNAS
set antenna_nets [check_antennas]
puts "antennas: $antenna_nets nets over the rules"
if {$antenna_nets} {
    repair_antennas -jumper_only
    check_antennas
}

# REPORTS
check_placement -verbose
estimate_parasitics -global_routing
report_corner_slack $corners
report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage $results 5_1_grt
