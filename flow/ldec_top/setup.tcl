set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set platform  $::env(PLATFORM_DIR)
set results   $::env(TOP_RESULTS)
set reports   $::env(TOP_REPORTS)
file mkdir $results $reports

source $flow_dir/ldec_top/settings.tcl
source $flow_dir/common/stage.tcl

# LIBRARIES
read_platform $platform $::env(TOP_VTS) SS {}
read_lef $::env(TILE_LEF)
read_lef $::env(PHY_LEF)
read_liberty $::env(TILE_LIB)
read_liberty $::env(PHY_LIB)

# DESIGN
if {[info exists ::env(TOP_DB_IN)]} {
    read_db $::env(TOP_DB_IN)
} else {
    read_verilog $::env(TOP_NETLIST)
    link_design ldec_top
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
