set scripts [file dirname [file normalize [info script]]]
source [file join [file dirname $scripts] flow common stage.tcl]
source [file join $scripts readback.tcl]

set cell $::env(NETLIST_CELL)

# LIBRARIES
# The kit's cells at SS, and the blocks inside as the hand-off gives them.
read_platform $::env(PLATFORM_DIR) $::env(NETLIST_VTS) SS $::env(NETLIST_MACROS)
foreach lef $::env(NETLIST_LEFS) { read_lef $lef }
foreach lib $::env(NETLIST_LIBS) { read_liberty $lib }

# NETLIST
set netlist $::env(NETLIST)
if {![attempt "netlist read" {read_verilog $netlist; link_design $cell} $netlist]} finish
set unresolved [lmap instance [get_cells *] { if {[$instance liberty_cell] ne "NULL"} continue; get_name $instance }]
check "netlist cells" [expr {![llength $unresolved]}] \
    "[llength [get_cells *]] instances, [llength $unresolved] without a timing view"

# PARASITICS
# A driver whose net has no load is left out of the SPEF, and that is no miss. A driver whose net
# lacks some of its wires always is.
foreach spef $::env(NETLIST_SPEFS) {
    attempt "spef read" {read_spef $spef} $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] \n]
    set partial_line [lsearch -regexp $lines {^Found [0-9]+ partially}]
    regexp {^Found ([0-9]+)} [lindex $lines $partial_line] -> partial
    set missing {}
    foreach line [lrange $lines 1 $partial_line-1] {
        set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $line]]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing [string trim $line]
        }
    }
    check "spef annotation" [expr {![llength $missing] && $partial == 0}] \
        "[file tail $spef]: [llength $missing] drivers with loads and no wires [lrange $missing 0 4], $partial with part of their wires"
}

# CONSTRAINTS
set ::clock_tree_built 1
set sdc $::env(NETLIST_SDC)
attempt "sdc read" {read_sdc $sdc} $sdc
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
check "sdc clocks" [expr {$clocks eq [lsort $::env(NETLIST_CLOCKS)]}] "$clocks, expected $::env(NETLIST_CLOCKS)"
puts [format "timing %s %s at SS: setup %.1f ps, hold %.1f ps worst slack" $cell [file tail $sdc] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

finish
