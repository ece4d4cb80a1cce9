# The tree is in the database, so the port budgets take their reference pin from it.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/ldec_tile_$corner.spef
read_spef $results/ldec_tile_$corner.spef
report_clock_latency
report_clock_skew

# TIMING MODEL
# One corner per session: with several loaded, the fast model takes the slow clock-to-output.
write_timing_model -library_name ldec_tile_$corner $results/ldec_tile_$corner.lib
if {$corner eq "SS"} {
    write_verilog -remove_cells [concat $fill_cells $tap_master] $results/ldec_tile.v
    source [file join [file dirname [info script]] abstract.tcl]
}
