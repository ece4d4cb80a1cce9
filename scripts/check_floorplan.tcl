# PLAN
set target_utilization 54.0
set utilization_margin 4.0
set max_channel        12.0
set pin_layers         {M3 M5}
set supply_pin_layer   M6
set max_layer          M6
set macro_orients      {MY R0 MY R0 MY}
set min_halo           0.5
set chain_count        4
set spare_prefix       spare_
set sync_first_stage   {*meta*}

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_256x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} { incr passed; puts "PASS $name: $detail" } else { incr failed; puts "FAIL $name: $detail" }
}

proc um {value} { expr {$value / $::dbu} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

set core [$block getCoreArea]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1

# UTILIZATION
# Spare cells count as cells, and the figure without them is given beside it.
set cell_area 0.0
set spare_area 0.0
set spare_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} { lappend macros $inst }
    if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]
        || [string match FILL* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $spare_prefix* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set bare_utilization [expr {100.0 * ($cell_area - $spare_area) / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] utilization \
    [format "%.1f%% of %.0f um2 (target %.0f%% +- %.0f), %.1f%% without the %d spare cells (%.1f um2)" \
        $utilization $core_area $target_utilization $utilization_margin $bare_utilization $spare_count $spare_area]

# MACRO CHANNELS
# Each macro's west, east and south sides face another macro or the core edge within the limit.
set worst_channel 0.0
set channel_detail {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set west [expr {$x0 - $core_x0}]
    set east [expr {$core_x1 - $x1}]
    set south [expr {$y0 - $core_y0}]
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        if {$oy0 < $y1 && $oy1 > $y0} {
            if {$ox1 <= $x0} { set west [expr {min($west, $x0 - $ox1)}] }
            if {$ox0 >= $x1} { set east [expr {min($east, $ox0 - $x1)}] }
        }
        if {$ox0 < $x1 && $ox1 > $x0 && $oy1 <= $y0} { set south [expr {min($south, $y0 - $oy1)}] }
    }
    foreach side {west east south} {
        set gap [set $side]
        if {$gap > $worst_channel} { set worst_channel $gap; set channel_detail "[$inst getName] $side" }
    }
}
verdict [expr {[llength $macros] == 5 && $worst_channel <= $max_channel}] macro_channels \
    [format "%d macros, widest channel %.2f um (%s)" [llength $macros] $worst_channel $channel_detail]

# MACRO ORIENTATIONS
set ordered [lsort -real -index 1 [lmap inst $macros { list $inst [lindex [box_um [$inst getBBox]] 0] }]]
set orients [lmap entry $ordered { [lindex $entry 0] getOrient }]
verdict [expr {$orients eq $macro_orients}] macro_orients "west to east: $orients (planned $macro_orients)"

# KEEP-OUTS
set bare {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
        lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
        if {$bx0 <= $x0 - $min_halo && $by0 <= $y0 - $min_halo && $bx1 >= $x1 + $min_halo && $by1 >= $y1 + $min_halo} {
            set covered 1
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        lassign [box_um [$other getBBox]] cx0 cy0 cx1 cy1
        if {$cx0 < $x1 + $min_halo && $cx1 > $x0 - $min_halo && $cy0 < $y1 + $min_halo && $cy1 > $y0 - $min_halo} {
            set covered 0
        }
    }
    if {!$covered} { lappend bare [$inst getName] }
}
verdict [expr {[llength $macros] && ![llength $bare]}] keep_outs \
    [expr {[llength $bare] ? "no keep-out of $min_halo um around $bare" : "every macro has a keep-out of $min_halo um or more"}]

# PINS
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {!$supply} { incr signal_pins }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lassign [box_um $box] x0 y0 x1 y1
            if {$supply} {
                if {$layer ne $supply_pin_layer} { lappend misplaced "[$bterm getName] on $layer" }
            } elseif {$layer ni $pin_layers || $y1 < $die_y1 - 0.001} {
                lappend misplaced "[$bterm getName] on $layer at ([format %.2f $x0], [format %.2f $y0])"
            }
        }
    }
}
verdict [expr {$signal_pins && ![llength $misplaced]}] pins \
    [expr {[llength $misplaced] ? "[llength $misplaced] off the north edge or its layers, such as [lrange $misplaced 0 2]" : "$signal_pins signal pins on the north edge on $pin_layers"}]

# LAYERS
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
set high [lsort -unique $high]
verdict [expr {![llength $high]}] layers \
    [expr {[llength $high] ? "above $max_layer: [lrange $high 0 4]" : "nothing above $max_layer"}]

# SCAN CHAINS
# Follow each scan_in port through scan inputs (a scan flop's SI, or the B1 of a scan mux) and the flops'
# QN, through buffers and inverters that repair may have put in, until a scan_out port.
proc scan_successor {net} {
    set queue [list $net]
    set seen {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { lappend found [list flop $inst] }
            if {$pin eq "B1" && [string match *_scan_mux [$inst getName]]} {
                foreach load [[[$inst findITerm Y] getNet] getITerms] {
                    if {[[$load getMTerm] getName] eq "D"} { lappend found [list flop [$load getInst]] }
                }
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
    }
    return $found
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_faults "scan_in\[$chain\] missing"; continue }
    set net [$port getNet]
    set length 0
    set last {}
    set end {}
    for {set step 0} {$step < 100000} {incr step} {
        set next [scan_successor $net]
        if {[llength $next] != 1} {
            if {[llength $next] > 1} { lappend chain_faults "chain $chain forks after [expr {$last eq {} ? {its input} : $last}]" }
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} { set end [$object getName]; break }
        incr length
        set last [$object getName]
        set qn [$object findITerm QN]
        if {$qn eq "NULL" || [$qn getNet] eq "NULL"} break
        set net [$qn getNet]
    }
    lappend lengths $length
    if {$end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at [expr {$end eq {} ? {an open net} : $end}]" }
    foreach pattern $sync_first_stage {
        if {$last ne {} && [string match $pattern $last]} { lappend chain_faults "chain $chain ends on synchronizer stage $last" }
    }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict [expr {![llength $chain_faults] && [llength $lengths] == $chain_count && $spread <= 1 && [tcl::mathfunc::min {*}$lengths] > 0}] \
    scan_chains "lengths [join $lengths {, }] [expr {[llength $chain_faults] ? [join $chain_faults {; }] : {}}]"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
