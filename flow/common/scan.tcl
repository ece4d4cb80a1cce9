proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Replace a cell by one of another master with the same name and connections, plus new pins left open.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    $inst rename "${name}__old"
    set new [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        set iterm [$new findITerm $pin]
        if {$iterm eq "NULL"} { error "$name: [$master getName] has no pin $pin" }
        $iterm connect $net
    }
    odb::dbInst_destroy $inst
    return $new
}

# Plain flops become scan flops. Flops with no scan twin (asynchronous set or reset) get a mux on D.
proc scan_swap {swaps mux_flops mux_master inv_master enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [scan_port_net $enable]
    set swapped 0
    set muxed 0

    set enable_bar {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        set target {}
        foreach {pattern prefix} $swaps {
            if {[string match $pattern $master_name]} {
                regexp {_ASAP7_75t_(\w+)$} $master_name -> vt
                set target [$db findMaster $prefix$vt]
                break
            }
        }
        if {$target ne {}} {
            set new [replace_master $inst $target]
            [$new findITerm SE] connect $enable_net
            incr swapped
            continue
        }
        foreach pattern $mux_flops {
            if {![string match $pattern $master_name]} continue
            if {$enable_bar eq {}} {
                set enable_bar [odb::dbNet_create $block scan_en_bar]
                set inverter [odb::dbInst_create $block [$db findMaster $inv_master] scan_en_inverter]
                [$inverter findITerm A] connect $enable_net
                [$inverter findITerm Y] connect $enable_bar
            }
            set name [$inst getName]
            set data [$inst findITerm D]
            set functional [$data getNet]
            set muxed_net [odb::dbNet_create $block "${name}_scan_d"]
            set mux [odb::dbInst_create $block [$db findMaster $mux_master] "${name}_scan_mux"]
            $data disconnect
            $data connect $muxed_net
            [$mux findITerm Y] connect $muxed_net
            if {$functional ne "NULL"} { [$mux findITerm A1] connect $functional }
            [$mux findITerm A2] connect $enable_bar
            [$mux findITerm B2] connect $enable_net
            incr muxed
        }
    }
    puts "scan: $swapped flops swapped, $muxed flops behind a scan mux"
    return [expr {$swapped + $muxed}]
}

# Area that scan_swap will add, in um2.
proc scan_swap_area {swaps mux_flops mux_master} {
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set mux [$db findMaster $mux_master]
    set added 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        foreach {pattern prefix} $swaps {
            if {[string match $pattern $name] && [regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
                set added [expr {$added + double([[$db findMaster $prefix$vt] getWidth] - [$master getWidth]) * [$master getHeight]}]
            }
        }
        if {[matches_any $name $mux_flops]} {
            set added [expr {$added + double([$mux getWidth]) * [$mux getHeight]}]
        }
    }
    return [expr {$added / $dbu / $dbu}]
}

# Scan cells with the pin that takes their scan data.
proc scan_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name]} {
            lappend cells [list $inst [$inst findITerm SI]]
        } else {
            set mux [$block findInst "[$inst getName]_scan_mux"]
            if {$mux ne "NULL"} { lappend cells [list $inst [$mux findITerm B1]] }
        }
    }
    return $cells
}

proc matches_any {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# Stitch by location: equal strips from west to east, each walked south along its west half and back
# north along its east half, so both ends of a chain lie near the pin edge.
proc scan_stitch {chain_count inputs outputs avoid_last} {
    set block [ord::get_db_block]
    set cells {}
    foreach cell [scan_cells] {
        lassign [[lindex $cell 0] getLocation] x y
        lappend cells [list {*}$cell $x $y]
    }
    set cells [lsort -integer -index 2 $cells]
    set total [llength $cells]
    if {$total < $chain_count} { error "scan: $total scan cells for $chain_count chains" }

    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set from [expr {$chain * $total / $chain_count}]
        set to [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $cells $from $to]
        set half [expr {[llength $strip] / 2}]
        set west [lsort -integer -decreasing -index 3 [lrange $strip 0 [expr {$half - 1}]]]
        set east [lsort -integer -index 3 [lrange $strip $half end]]
        set order [concat $west $east]

        # A chain must not end on the first stage of a synchronizer, so the last other cell moves to the end.
        set keep [expr {[llength $order] - 1}]
        while {$keep >= 0 && [matches_any [[lindex $order $keep 0] getName] $avoid_last]} { incr keep -1 }
        if {$keep < 0} { error "scan: chain $chain holds only synchronizer stages" }
        set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]

        set net [scan_port_net [lindex $inputs $chain]]
        foreach cell $order {
            lassign $cell inst scan_pin
            $scan_pin disconnect
            $scan_pin connect $net
            set net [output_net $inst QN]
        }

        set port [$block findBTerm [lindex $outputs $chain]]
        set old [$port getNet]
        $port disconnect
        $port connect $net
        if {$old ne "NULL"} { drop_dead_drivers $old }
        lappend lengths [llength $order]
    }
    puts "scan: chains of [join $lengths {, }] cells"
    return $lengths
}

# Remove tie cells and nets left without a load.
proc drop_dead_drivers {net} {
    if {[llength [$net getBTerms]]} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} return
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}
