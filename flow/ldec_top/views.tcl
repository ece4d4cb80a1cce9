# The tree is in the database, so the port budgets take their reference pin from it.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
report_clock_latency -include_internal_latency

# TIMING MODEL
# One corner per session, as for the tile. The PHY's 110 ps inside it are in
# no view, so the model's clock tree path stops at the PHY's pin.
set corner [lindex $corners 0]
write_timing_model -library_name ldec_top_$corner $results/ldec_top_$corner.lib

# NETLIST AND ABSTRACT
if {$corner eq "SS"} {
    write_verilog -remove_cells [concat $fill_cells $decap_cells $tap_master] $results/ldec_top.v
    source [file join $flow_dir ldec_tile abstract.tcl]
}
