source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
# The spine holds little logic for its area, so a low target density keeps
# the placer from packing it against the tile pins.
global_placement -timing_driven -density $place_density
save_stage $results 3_1_place_gp

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.txt
report_tns
report_wns

save_stage $results 3_2_place
