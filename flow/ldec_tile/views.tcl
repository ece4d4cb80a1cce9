# The tree is in the database, so the port budgets take their reference pin from it.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# TIMING
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency

# VIEWS
# One corner per session: with several loaded, the fast model takes the slow clock-to-output.
write_timing_model -library_name ldec_tile_$corner $results/ldec_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/ldec_tile.lef
}
