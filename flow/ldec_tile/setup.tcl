set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set platform  $::env(PLATFORM_DIR)
set results   $::env(TILE_RESULTS)

source $flow_dir/ldec_tile/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $::env(PNR_HOOKS)

# LIBRARIES
# Stages after the clock tree load SS and FF together (TILE_CORNERS), the views one corner at a time.
set corners [expr {[info exists ::env(TILE_CORNERS)] ? $::env(TILE_CORNERS) : "SS"}]
if {[info exists ::env(TILE_CORNER)]} { set corners $::env(TILE_CORNER) }
set corner [lindex $corners 0]
read_platform $platform $::env(TILE_VTS) $corners [list $bank_master $log_master]

# DESIGN
if {[info exists ::env(TILE_DB_IN)]} {
    read_db $::env(TILE_DB_IN)
} else {
    read_verilog $::env(TILE_NETLIST)
    link_design ldec_tile
}

# SPARE CELLS
# Every stage that loads the spares keeps them dont_touch, whatever the database holds.
if {[llength [get_cells -quiet $spare_prefix*]]} {
    set_dont_touch [get_cells $spare_prefix*]
    set_dont_touch [get_nets $spare_prefix*]
}

# CONSTRAINTS
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
# Clock nets are routed on M5 and above, so the platform's 51 ohm/um clock estimate is far too pessimistic.
set_wire_rc -clock -layer M5
set_dont_use $::env(TILE_DONT_USE)
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
}
