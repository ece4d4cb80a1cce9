set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set platform  $::env(PLATFORM_DIR)
set results   $::env(TOP_RESULTS)
set reports   $::env(TOP_REPORTS)
file mkdir $results $reports

source $flow_dir/ldec_top/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_HOOKS)

# LIBRARIES
# Stages after the clock tree load SS and FF together (TOP_CORNERS), the reports one corner at a time.
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "SS"}]
read_platform $platform $::env(TOP_VTS) $corners {}
read_lef $::env(TILE_LEF)
read_lef $::env(PHY_LEF)
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scene $::env(TILE_VIEWS)/ldec_tile_$corner.lib
    read_liberty {*}$scene $::env(PHY_VIEWS)/rx_phy_[string tolower $corner].lib
}

# DESIGN
if {[info exists ::env(TOP_DB_IN)]} {
    read_db $::env(TOP_DB_IN)
} else {
    read_verilog $::env(TOP_NETLIST)
    link_design ldec_top
}

# SPARE CELLS
# Every stage that loads the spares keeps them dont_touch, whatever the database holds.
if {[llength [get_cells -quiet $spare_prefix*]]} {
    set_dont_touch [get_cells $spare_prefix*]
    set_dont_touch [get_nets $spare_prefix*]
}

# CONSTRAINTS
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
# The clock trunk runs on M6, so the platform's 51 ohm/um clock estimate is far too pessimistic.
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells

# Layers need the tracks, which the floorplan makes.
if {[info exists ::env(TOP_DB_IN)]} {
    set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
}

# CLOCK TRUNK
# Clock nets that drive only tree buffers and tile clock pins form the trunk
# and the tile drops. The leaf nets at the top's flops and the PHY's own net
# keep the normal layers.
proc trunk_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getName] eq $::phy_clock_net} continue
        set loads 0
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![string match BUF* [$master getName]]} { set leaf 1; break }
        }
        if {$loads && !$leaf} { lappend names [$net getName] }
    }
    return $names
}
