source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc arrival {pin} { get_property [get_pins $pin] arrival_max_rise }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# PHY CLOCK PIN
# The pin is taken off the clock net while the tree is built, so the tree
# does not balance it as a plain sink.
set phy [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $phy_master} continue
    set inst
}] 0]
set phy_clock [$phy findITerm $phy_clock_pin]
set phy_root_net [$phy_clock getNet]
$phy_clock disconnect
puts "phy: [$phy getName]/$phy_clock_pin taken off [$phy_root_net getName]"

# TREE
# The tiles' clock pins are sinks with the insertion delay of their Liberty,
# so the tree reaches them that much earlier than the top's flops.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_skew -no_inverters
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# AXI CLOCK DELAY
# axi_clk shares clk's source and rising edges, but its tree is far shallower
# than clk's, whose flops wait for the tiles. Without a delay at its root
# every crossing between the two needs a row of hold buffers, which then
# costs setup. Buffers go in one at a time between the port and the tree
# until the mean arrivals at the flops of both clocks meet.
proc flop_mean {clock} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend values [get_property $pin arrival_max_rise]
    }
    mean $values
}
set axi_port [$block findBTerm axi_clk]
lassign [$axi_port getFirstPinLocation] found port_x port_y
set axi_chain 0
while {[flop_mean clk] - [flop_mean axi_clk] > $axi_delay_step / 2} {
    set port_net [$axi_port getNet]
    set delay [odb::dbInst_create $block [$db findMaster $axi_delay_buffer] axi_clk_delay_$axi_chain]
    set delay_net [odb::dbNet_create $block axi_clk_late_$axi_chain]
    $delay_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $delay_net
    }
    [$delay findITerm A] connect $port_net
    [$delay findITerm Y] connect $delay_net
    $delay setLocation [expr {$port_x + round((2 + $axi_chain) * $dbu)}] $port_y
    $delay setPlacementStatus PLACED
    incr axi_chain
    estimate_parasitics -placement
    if {$axi_chain > 20} { error "axi_clk: 20 delay buffers do not reach clk's flops" }
}
detailed_placement
estimate_parasitics -placement
puts [format "axi_clk: %d delay buffers, flops at %.1f ps, clk flops at %.1f ps" \
    $axi_chain [flop_mean axi_clk] [flop_mean clk]]

# PHY CLOCK TAP
# The PHY's internal register should see its edge with the capture flops
# beside it, so its pin is aimed the PHY's insertion ahead of their mean
# arrival, and never later than the pin limit. The tap is the tree buffer
# nearest the PHY's pin whose output is about one buffer delay ahead of the aim.
set capture_clocks {}
foreach inst [$block getInsts] {
    if {![regexp $capture_pattern [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} { lappend capture_clocks [arrival [$inst getName]/CLK] }
}
set capture_mean [mean $capture_clocks]
set phy_aim [expr {min($capture_mean - $phy_insertion, $phy_pin_limit - $phy_pin_margin)}]
lassign [$phy_clock getAvgXY] found pin_x pin_y
set best {}
set best_cost inf
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set miss [expr {abs([arrival [$inst getName]/Y] + $phy_tap_delay - $phy_aim)}]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    # A ps of miss weighs as much as 2 um of wire.
    set cost [expr {$miss + $distance / 2.0}]
    if {$cost < $best_cost} { set best $inst; set best_cost $cost }
}
if {$best eq {}} { error "phy: no clock buffer to tap" }
set tap_net [[$best findITerm Y] getNet]
set phy_buffer [odb::dbInst_create $block [$db findMaster $phy_clock_buffer] phy_clock_buffer]
set phy_net [odb::dbNet_create $block $phy_clock_net]
$phy_net setSigType CLOCK
[$phy_buffer findITerm A] connect $tap_net
[$phy_buffer findITerm Y] connect $phy_net
$phy_clock connect $phy_net
$phy_buffer setLocation [expr {$pin_x + round(2 * $dbu)}] $pin_y
$phy_buffer setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement
puts [format "phy: capture flops at %.1f ps, aim %.1f ps, tap %s, pin at %.1f ps" \
    $capture_mean $phy_aim [$tap_net getName] [arrival [$phy getName]/$phy_clock_pin]]

# TRUNK LAYERS
set trunk [trunk_nets]
route_on_layers $trunk $trunk_layers
puts "trunk: [llength $trunk] nets on $trunk_layers"

# TIMING AFTER THE TREE
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# REPAIR
repair_timing -setup -setup_margin 20
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
foreach pin [get_pins u_tile_*/clk] {
    puts [format "clock pin %s: %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts [format "clock pin %s/%s: %.1f ps" [$phy getName] $phy_clock_pin [arrival [$phy getName]/$phy_clock_pin]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

save_stage $results 4_cts
