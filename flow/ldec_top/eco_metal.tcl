set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules

# START
# Every cell of the base, fill and taps too, with its master and place.
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}
read_spef -corner SS $::env(TOP_SPEF_IN)
read_spef -corner FF $::env(TOP_SPEF_IN)
puts "eco: base timing"
report_corner_slack $corners

# PATCH TABLE
set faults {}
set rows {}
set handle [open $::env(ECO_PATCH)]
set line_number 0
foreach line [split [read $handle] "\n"] {
    incr line_number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    if {[llength $line] != 3} {
        lappend faults "line $line_number: expected instance, pin and net: $line"
        continue
    }
    lappend rows [list $line_number {*}$line]
}
close $handle
if {![llength $rows]} { lappend faults "no row in $::env(ECO_PATCH)" }

proc is_spare {name} { return [string match $::spare_prefix* $name] }
proc spare_group {name} {
    regexp "^$::spare_prefix\(g\[0-9\]+\)_" $name -> group
    return $group
}
proc signal_iterms {inst} {
    return [lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set iterm
    }]
}

# Nets first, so that a row may name a net that a later row makes.
set new_nets {}
foreach row $rows {
    lassign $row line_number name pin net
    if {[string match new:* $net]} {
        set net [string range $net 4 end]
        if {[$block findNet $net] ne "NULL" || $net in $new_nets} {
            lappend faults "line $line_number: new net $net exists already"
        }
        lappend new_nets $net
    }
}

set used_spares {}
set edits {}
set seen_pins {}
foreach row $rows {
    lassign $row line_number name pin net
    set net [string map {new: {}} $net]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "line $line_number: no instance $name"
        continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        lappend faults "line $line_number: $name has no pin $pin"
        continue
    }
    if {"$name/$pin" in $seen_pins} { lappend faults "line $line_number: $name/$pin is given twice" }
    lappend seen_pins "$name/$pin"
    if {$net ni $new_nets && [$block findNet $net] eq "NULL"} {
        lappend faults "line $line_number: net $net does not exist"
    }
    if {[is_spare $name]} {
        if {$name ni $used_spares} { lappend used_spares $name }
    } elseif {[$iterm getIoType] ne "INPUT"} {
        lappend faults "line $line_number: $name/$pin is an output of a function cell"
    }
    lappend edits [list $inst $iterm $net]
}

# A spare is free while every input sits on its group's tie-low and every output is open.
foreach name $used_spares {
    set inst [$block findInst $name]
    set tie "${spare_prefix}[spare_group $name]_low"
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[$iterm isInputSignal] && $net_name ne $tie} {
            lappend faults "spare $name is not free: [[$iterm getMTerm] getName] on [expr {$net_name eq {} ? {no net} : $net_name}]"
        } elseif {[$iterm isOutputSignal] && $net_name ne "" && $net_name ne $tie} {
            lappend faults "spare $name is not free: [[$iterm getMTerm] getName] drives $net_name"
        }
    }
}

# FLOATING PINS
# The nets as the patch leaves them: every touched net needs one driver and a load, and every input
# of a touched cell a net.
set moved [dict create]
foreach edit $edits {
    lassign $edit inst iterm net
    dict set moved "[$inst getName]/[[$iterm getMTerm] getName]" $net
}
set after [dict create]
foreach edit $edits {
    lassign $edit inst iterm net
    set old [$iterm getNet]
    if {$old ne "NULL" && ![dict exists $after [$old getName]]} {
        set pins {}
        foreach other [$old getITerms] {
            set key "[[$other getInst] getName]/[[$other getMTerm] getName]"
            if {![dict exists $moved $key]} { lappend pins [list $key [$other isOutputSignal]] }
        }
        foreach bterm [$old getBTerms] { lappend pins [list [$bterm getName] [expr {[$bterm getIoType] eq "INPUT"}]] }
        dict set after [$old getName] $pins
    }
    if {![dict exists $after $net]} {
        set pins {}
        set target [$block findNet $net]
        if {$target ne "NULL"} {
            foreach other [$target getITerms] {
                set key "[[$other getInst] getName]/[[$other getMTerm] getName]"
                if {![dict exists $moved $key]} { lappend pins [list $key [$other isOutputSignal]] }
            }
            foreach bterm [$target getBTerms] { lappend pins [list [$bterm getName] [expr {[$bterm getIoType] eq "INPUT"}]] }
        }
        dict set after $net $pins
    }
}
foreach edit $edits {
    lassign $edit inst iterm net
    dict lappend after $net [list "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm isOutputSignal]]
}
dict for {net pins} $after {
    set drivers [llength [lsearch -all -index 1 $pins 1]]
    set loads [llength [lsearch -all -index 1 $pins 0]]
    if {$drivers == 0 && $loads} {
        lappend faults "net $net has no driver, so [join [lmap pin $pins { lindex $pin 0 }] {, }] left floating"
    } elseif {$drivers > 1} {
        lappend faults "net $net has $drivers drivers"
    } elseif {$loads == 0 && ![is_spare $net]} {
        lappend faults "net $net is left without a load"
    }
}
set touched_cells [lsort -unique [lmap edit $edits { [lindex $edit 0] getName }]]
foreach name $touched_cells {
    foreach iterm [signal_iterms [$block findInst $name]] {
        set key "$name/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && ![dict exists $moved $key]} {
            lappend faults "pin $key left floating"
        }
    }
}
if {[llength $faults]} { error "eco: patch refused: [join $faults {; }]" }

# EDITS
# The global routes of the changed nets are redone at the end of the session, and their wires go
# before that, so the detailed router wires them again. Fill stays where it is.
global_route -start_incremental
foreach name $used_spares {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
    }
}
foreach net $new_nets { odb::dbNet_create $block $net }

set touched_nets [dict keys $after]
set losing_nets {}
foreach edit $edits {
    lassign $edit inst iterm net
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend losing_nets [$old getName]
        $iterm disconnect
    }
    set target [$block findNet $net]
    $target setDoNotTouch 0
    $iterm connect $target
    puts "eco: [$inst getName]/[[$iterm getMTerm] getName] [expr {$old eq {NULL} ? {open} : [$old getName]}] -> $net"
}
foreach name $used_spares { [$block findInst $name] setDoNotTouch 1 }
foreach name $touched_nets {
    if {[is_spare $name]} { [$block findNet $name] setDoNotTouch 1 }
}
puts "eco: [llength $edits] pins reconnected, [llength $new_nets] nets made, [llength $used_spares] spares used: [lsort $used_spares]"

# A net that loses a pin is wired again from scratch, since its old wire still reaches that pin. A net
# that only gains pins keeps its wire, and the router adds the branches.
set rewired [lsort -unique $losing_nets]
foreach name $rewired {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: wires removed from [llength $rewired] nets that lose a pin: $rewired"

# ROUTE
# New and rewired nets stay on the lowest layers, so that only those masks change. A net that keeps
# wire above them is left free, since a layer range would have it routed anew. The detailed router
# keeps the top layer of the first route for the same reason.
set top_level [[[ord::get_db_tech] findLayer $eco_max_layer] getRoutingLevel]
set kept_high {}
set low_nets {}
foreach name $touched_nets {
    set high 0
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { set high 1; break }
        }
    }
    if {$high} { lappend kept_high $name } else { lappend low_nets $name }
}
route_on_layers $low_nets $min_layer-$eco_max_layer
puts "eco: nets that keep wire above $eco_max_layer: $kept_high"
global_route -end_incremental
detailed_route -output_drc $results/5_4_metal_route.rpt -verbose 1 \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer
global_connect
check_placement -verbose
puts "route violations: [route_violations $results/5_4_metal_drc.rpt]"

# CELLS
# A metal-only change adds, removes, resizes and moves nothing.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
    } elseif {[cell_state $inst] ne [dict get $start_cells $name]} {
        lappend changed "$name changed"
    }
    dict unset start_cells $name
}
foreach name [dict keys $start_cells] { lappend changed "$name removed" }
if {[llength $changed]} { error "eco: cells changed: [join [lrange $changed 0 9] {, }]" }
puts "eco: cells added 0, removed 0, resized 0, moved 0"

save_stage $results 5_4_metal
set handle [open $results/touched_nets.txt w]
puts $handle [join [lsort $touched_nets] "\n"]
close $handle

# TIMING
extract_parasitics -ext_model_file $rules
write_spef $results/5_4_metal.spef
read_spef -corner SS $results/5_4_metal.spef
read_spef -corner FF $results/5_4_metal.spef
puts "eco: timing after the change"
report_corner_slack $corners
foreach corner $corners {
    report_checks -corner $corner -path_delay max -through [get_pins spare_g*/*] -format full_clock_expanded \
        -group_path_count 3 -fields {slew cap} -digits 1
    report_checks -corner $corner -path_delay min -through [get_pins spare_g*/*] -format full_clock_expanded \
        -group_path_count 3 -digits 1
}
