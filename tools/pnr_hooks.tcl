# ROUTER CHECK
# Router violations left, from a fresh check of the routed design. A report that can't be read fails.
proc route_violations {report} {
    detailed_route -check_only -output_drc $report
    if {![file exists $report]} { error "no router report $report" }
    set fh [open $report]
    set text [read $fh]
    close $fh
    set count [regexp -all -line {^\s*violation type} $text]
    if {$count == 0 && [string trim $text] ne ""} { error "unreadable router report $report" }
    return $count
}

# REPAIR ON EXTRACTED WIRES
# Repairs setup, hold and limits on extracted parasitics and routes the changes again.
proc repair_extracted {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# FUNCTIONAL ECO
# Opens a session of edits on a routed design. The fillers leave, and the ECO fills again at its end.
proc eco_begin {} {
    follow_edits
}

# Has the routed design take on a new netlist: registers, blocks and ports get its signals, gates that
# still serve stay, new gates are placed near their pins and gates left without a load go. Returns the
# count of nets with other pins.
proc eco_take_netlist {netlist} {
    return [update_netlist $netlist]
}

# Places the new and changed cells legally and routes the changed nets globally. Returns a dict of
# overflow, edges, setup, hold and tns.
proc eco_route_global {} {
    return [follow_edits]
}

# Routes the changed nets in detail, extracts, and closes the session. Returns the dict of
# eco_route_global with the router's violations.
proc eco_route_detailed {route_args extract_args} {
    set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
    global_route -end_incremental
    return $result
}
