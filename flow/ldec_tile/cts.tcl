source [file join [file dirname [info script]] setup.tcl]

# TREE
# The SRAM clock pins stay on the clock net: the tree builder gives each a leaf buffer of its own in
# the register tree and balances it with the flops, rather than building them a macro tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_skew -no_inverters
detailed_placement

# TIMING AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max

# REPAIR
repair_timing -setup -setup_margin 20
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

save_stage $results 4_cts
