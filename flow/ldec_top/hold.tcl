set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_propagated_clock [all_clocks]
route_on_layers [trunk_nets] $trunk_layers
estimate_parasitics -placement
report_corner_slack $corners

# HOLD REPAIR
# Both corners are loaded, so each end is padded for the worse of SS and FF.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corner_slack $corners
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1
report_design_area

save_stage $results 4_2_hold
