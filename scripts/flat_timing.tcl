set corner     $::env(FLAT_CORNER)
set mode       $::env(SIGNOFF_MODE)
set insertion_limit [expr {$::env(INSERTION_LIMIT_PS)}]
set skew_limit      [expr {$::env(SKEW_LIMIT_PS)}]
set phy_insertion   110.0
set nldm $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
    }
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram_256x64.lib
read_liberty $::env(PHY_LIB)

# DESIGN
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier ldec_top

# PARASITICS
# A top that is not yet routed has no SPEF, and its wires are then left ideal.
if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
} else {
    puts "top parasitics: none, top wires ideal"
}
set tiles [get_cells -filter "ref_name == ldec_tile" *]
if {[llength $tiles] != 8} { error "found [llength $tiles] tiles, expected 8" }
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# ANNOTATION
# A copy that misses its parasitics looks fast and hides hold misses, so every tile must carry wire
# capacitance on the same nets as the first.
set probe_nets {}
foreach pin [get_pins [get_full_name [lindex $tiles 0]]/*/Y] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} { lappend probe_nets [string range [get_full_name $net] [string length [get_full_name [lindex $tiles 0]]/] end] }
    if {[llength $probe_nets] >= 200} break
}
foreach tile $tiles {
    set wired 0
    foreach name $probe_nets {
        set net [get_nets [get_full_name $tile]/$name]
        sta::redirect_string_begin
        report_net $net
        set text [sta::redirect_string_end]
        if {![regexp {Wire capacitance: *([0-9.eE+-]+)} $text -> wire]} { error "no wire capacitance for $name" }
        if {$wire > 0} { incr wired }
    }
    puts "parasitics: [get_full_name $tile] $wired of [llength $probe_nets] sampled nets with wires"
    if {$wired < [llength $probe_nets] * 9 / 10} { error "parasitics missing on [get_full_name $tile]" }
}

# CONSTRAINTS
# The port budgets refer to the mean arrival of the propagated tree, which the SDC measures as it
# is read, so the tree counts as built and the parasitics come first.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
puts "flat: mode $mode, corner $corner, [llength [get_cells -hierarchical *]] cells"

# SRAM DERATES
# The SRAM views exist only at the typical corner, so their arcs get 10% either way, as in the tile's
# own constraints. The top's SDC holds no SRAM, so the flat run sets them here. FLAT_SRAM_DERATE=0
# leaves them out, for the bad-input run only.
set sram_masters [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 40} { error "found [llength $srams] SRAMs, expected 40" }
set sram_derate [expr {[info exists ::env(FLAT_SRAM_DERATE)] ? $::env(FLAT_SRAM_DERATE) : 1}]
if {$sram_derate} {
    set_timing_derate -early 0.90 -cell_delay $sram_masters
    set_timing_derate -late 1.10 -cell_delay $sram_masters
}

# One bank's read arc is timed with the derates in force and with a unit SRAM derate, and the ratio
# must be the tile's, or the run fails.
proc arc_delay {pin check} {
    sta::redirect_string_begin
    report_checks -path_delay $check -through $pin -format full -digits 4
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)} $line -> delay where]
            && $where eq [get_full_name $pin]} {
            return $delay
        }
    }
    error "no arc delay at [get_full_name $pin]"
}

set bank [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] 0]
set read_pin [get_pins [get_full_name $bank]/rd_out\[0\]]
foreach {check side expected} {max -late 1.10 min -early 0.90} {
    set derated [arc_delay $read_pin $check]
    set_timing_derate $side 1.0 -cell_delay $sram_masters
    set plain [arc_delay $read_pin $check]
    set_timing_derate $side $expected -cell_delay $sram_masters
    set ratio [expr {$derated / $plain}]
    puts [format "SRAM derate %s: read arc %.1f ps, %.1f ps without, ratio %.3f (expected %.2f)" \
        $side $derated $plain $ratio $expected]
    if {abs($ratio - $expected) > 0.002} {
        puts "FAIL SRAM derate $side not in force"
        exit 1
    }
}

# SLACK
set failed 0
foreach {kind check} {setup max hold min} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
    puts [format "%s: WNS %.1f ps, TNS %.1f ps" $kind $wns $tns]
    if {$wns < 0} { set failed 1 }
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# CLOCK INSERTION AND SKEW
# Each clock port to every flop and macro clock pin that it reaches, at the late arrival. SRAM and
# PHY clock pins on clk are added by name, since a macro need not count as a register.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] { dict set sinks [get_full_name $pin] $pin }
    if {$clock eq "clk"} {
        foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
            dict set sinks [get_full_name $cell]/clk [get_pins [get_full_name $cell]/clk]
        }
        dict set sinks u_phy/clk [get_pins u_phy/clk]
    }
    return $sinks
}

set all_arrivals {}
foreach clock {clk axi_clk} {
    set latest {}
    set counts {flop 0 sram 0 phy 0}
    dict for {name pin} [clock_sinks $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} { error "no clock arrival at $name" }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq "rx_phy"} {
            set arrival [expr {$arrival + $phy_insertion}]
            puts [format "insertion: PHY clock pin %.1f ps with its own %.0f ps" $arrival $phy_insertion]
            dict incr counts phy
        } elseif {[string match fakeram* $master]} {
            dict incr counts sram
        } else {
            dict incr counts flop
        }
        lappend latest [list $arrival $name]
        lappend all_arrivals $arrival
    }
    if {$clock eq "clk" && [dict get $counts sram] != 40} {
        error "found [dict get $counts sram] SRAM clock pins on clk, expected 40"
    }
    if {[llength $latest] == 0} { error "no clock pins on $clock" }
    set latest [lsort -real -index 0 $latest]
    lassign [lindex $latest 0] low low_pin
    lassign [lindex $latest end] high high_pin
    set skew [expr {$high - $low}]
    puts "insertion $clock: clock pins [join [lmap {kind count} $counts {list $count $kind}] {, }]"
    puts [format "insertion $clock: %.1f to %.1f ps (limit %.1f)" $low $high $insertion_limit]
    puts "insertion $clock: earliest $low_pin, latest $high_pin"
    puts [format "skew $clock: %.1f ps (limit %.1f)" $skew $skew_limit]
    if {$high > $insertion_limit} { set failed 1; puts "FAIL insertion of $clock above its limit" }
    if {$skew > $skew_limit} { set failed 1; puts "FAIL skew of $clock above its limit" }
}
set all_arrivals [lsort -real $all_arrivals]
puts [format "spread of both clocks together: %.1f ps" [expr {[lindex $all_arrivals end] - [lindex $all_arrivals 0]}]]

if {$failed} {
    puts "FAIL flat timing $mode $corner"
    exit 1
}
puts "PASS flat timing $mode $corner"
exit 0
