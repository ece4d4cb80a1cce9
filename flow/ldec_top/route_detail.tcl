set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
route_on_layers [trunk_nets] $trunk_layers

# DETAILED ROUTE
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer

# REPAIR ON EXTRACTED WIRES
# Hold loses a few ps at FF once the wires are extracted, so it is padded to the margin again.
set rules $platform/rcx_patterns.rules
repair_extracted $route_setup_margin $hold_margin $rules
puts "route violations: [route_violations $results/5_2_route_drc_check.rpt]"

# The database is written before extraction, which drops the router's patches.
save_stage $results 5_2_route

# REPORTS
extract_parasitics -ext_model_file $rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
report_corner_slack $corners
report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
