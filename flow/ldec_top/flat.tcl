set ::clock_tree_built 1
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
source $flow_dir/ldec_top/settings.tcl
source $flow_dir/common/stage.tcl

# LIBRARIES
# The tiles enter as their routed netlists with their own parasitics, so
# every flop and SRAM clock pin of the die is timed on one tree.
set corner $::env(TOP_CORNERS)
set corners $corner
read_platform $platform $::env(TOP_VTS) $corner {fakeram_256x128 fakeram_256x64}
read_lef $::env(PHY_LEF)
read_liberty $::env(PHY_VIEWS)/rx_phy_[string tolower $corner].lib

# DESIGN
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier ldec_top
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach tile [get_cells -filter "ref_name == ldec_tile" *] {
    read_spef -path [get_full_name $tile] $::env(TILE_VIEWS)/ldec_tile_$corner.spef
}
puts "mode $::env(SDC_MODE), corner $corner, flat"

# SLACK
report_corner_slack $corners
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# CLOCKS
report_clock_latency
report_clock_skew
# The PHY's pin is left out, since its 110 ps inside are not in its view.
foreach clock {clk axi_clk} {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $phy_master} continue
        lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real -index 0 $late]
    set early [lsort -real $early]
    puts [format "clock %s: %d flop and SRAM clock pins, early %.1f to %.1f ps, late %.1f to %.1f ps latency" \
        $clock [llength $late] [lindex $early 0] [lindex $early end] [lindex $late 0 0] [lindex $late end 0]]
    puts "clock $clock: earliest [lindex $late 0 1], latest [lindex $late end 1]"
    set count 0
    foreach entry $late { if {[lindex $entry 0] < [lindex $late end 0] - 100} { incr count } }
    puts "clock $clock: $count pins more than 100 ps ahead of the latest"
}
