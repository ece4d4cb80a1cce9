set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
route_on_layers [trunk_nets] $trunk_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules

proc is_fill {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

# START
set start_cells [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
read_spef -corner SS $::env(TOP_SPEF_IN)
read_spef -corner FF $::env(TOP_SPEF_IN)
report_corner_slack $corners
eco_begin

# NETLIST
# Registers, tiles and ports take the signals of the new netlist. Gates that
# still serve stay, the changed cones come in, and gates left without a load go.
puts "eco: [eco_take_netlist $::env(ECO_NETLIST)] nets with other pins"

# SCAN CHAINS
# A new flop joins the chain behind the nearest chain flop of its own clock,
# and takes that flop's scan enable net. The netlist update has hung it on a
# leaf net of the clock tree already.
proc flop_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc chain_successor {flop} {
    set net [[$flop findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    return {}
}

set new_flops {}
set handle [open $::env(ECO_NEW_FLOPS)]
foreach name [split [string trim [read $handle]] "\n"] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: new flop $name is not in the database" }
    lappend new_flops $inst
}
close $handle

set inserted_after [dict create]
foreach flop $new_flops {
    set clock_net [[[$flop findITerm CLK] getNet] getName]
    if {[string match clknet_*_axi_clk $clock_net]} {
        set clock_port axi_clk
    } elseif {[string match clknet_*_clk $clock_net]} {
        set clock_port clk
    } else {
        error "eco: [$flop getName] is clocked by $clock_net, not by a leaf of the tree"
    }
    set best {}
    set best_distance {}
    foreach inst [$block getInsts] {
        if {$inst in $new_flops || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set inst_clock [[[$inst findITerm CLK] getNet] getName]
        if {![string match clknet_*_$clock_port $inst_clock]} continue
        if {$clock_port eq "clk" && [string match *_axi_clk $inst_clock]} continue
        if {[chain_successor $inst] eq {}} continue
        set distance [flop_distance $flop $inst]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq {}} { error "eco: no chain flop on $clock_port for [$flop getName]" }

    set enable_pin [$flop findITerm SE]
    $enable_pin disconnect
    $enable_pin connect [[$best findITerm SE] getNet]

    set successor [chain_successor $best]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$flop getName]_QN"]
        [$flop findITerm QN] connect $output
    }
    $successor disconnect
    $successor connect $output
    [$flop findITerm SI] connect [[$best findITerm QN] getNet]
    puts [format "eco: %s on %s, behind %s, %.1f um away" [$flop getName] $clock_net [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}

# PORT BUFFERS
# An input that the change reads for the first time gets a buffer, as the
# release gave every other port.
set port_buffer BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $start_masters [$inst getName]]
            && ![string match BUF* [[$inst getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -location $location \
        -buffer_name input_$name -net_name ${name}_buffered
    puts "eco: port [$bterm getName] buffered"
}

# LOCKS
# Only new and resized cells may move.
set changed {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
        if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $name
    }
}
puts "eco: [llength $changed] new or resized cells"

# PLACE AND ROUTE THE CHANGE
set result [eco_route_global]
puts "eco: global route $result"

# HOLD
# The release met hold everywhere, so repair may touch only the nets of new
# and resized cells.
set changed_nets {}
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed_nets [$net getName] 1 }
    }
}
set frozen_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} {
        lappend frozen_nets $net
        $net setDoNotTouch 1
    }
}
estimate_parasitics -global_routing
report_corner_slack $corners
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "eco: hold repair on [dict size $changed_nets] changed nets added [expr {[llength [$block getInsts]] - $before}] cells"
foreach net $frozen_nets { $net setDoNotTouch 0 }

set result [eco_route_detailed [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer] \
    [list -ext_model_file $rules]]
puts "eco: detailed route $result"

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# FILL
filler_placement -prefix ECO_FILLER_ [concat $decap_cells $fill_cells]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
puts "route violations: [route_violations $results/5_3_eco_drc.rpt]"

# SPARE CELLS
# The change must leave every spare of the release where it was, with its master, for later
# metal-only fixes.
set spare_faults {}
dict for {name start} $start_cells {
    if {![string match $spare_prefix* $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend spare_faults "$name removed"
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $start} {
        lappend spare_faults "$name changed"
    }
}
if {[llength $spare_faults]} { error "eco: [join [lrange $spare_faults 0 5] {, }]" }

save_stage $results 5_3_eco

# FIGURES
set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { incr added; continue }
    lassign [dict get $start_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y] ne [$inst getLocation]} { incr moved }
    dict unset start_cells $name
}
set removed [dict size $start_cells]
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
foreach name [lsort [dict keys $start_cells]] { puts "eco: removed $name" }

# The frozen check's exceptions, as it prints the names.
set handle [open $results/frozen_except.toml w]
puts $handle "# Written by flow/ldec_top/eco.tcl: the cells that the functional change of"
puts $handle "# release 1.1 removes from release 1.0's top, and the flops it adds to the"
puts $handle "# clock tree."
puts $handle "\[frozen\]"
puts $handle "except = \["
set names [lsort [concat [dict keys $start_cells] [lmap flop $new_flops { $flop getName }]]]
foreach name $names { puts $handle "    \"[string map {\\ {}} $name]\"," }
puts $handle "\]"
close $handle

# The box that holds every new or resized cell, and their names for the picture.
set box {}
set handle [open $results/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {[is_fill $inst] || ([dict exists $start_masters [$inst getName]]
        && [dict get $start_masters [$inst getName]] eq [[$inst getMaster] getName])} continue
    puts $handle [$inst getName]
    set bbox [$inst getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq {}} {
        set box $edges
    } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
}
close $handle
set box [lmap value $box { format %.2f [expr {double($value) / $dbu}] }]
puts "eco: changed cells within $box um"
set handle [open $results/eco_box.txt w]
puts $handle $box
close $handle

extract_parasitics -ext_model_file $rules
write_spef $results/5_3_eco.spef
read_spef -corner SS $results/5_3_eco.spef
read_spef -corner FF $results/5_3_eco.spef
report_corner_slack $corners
