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
