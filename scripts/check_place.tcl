# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_256x64} { read_lef $platform/lef/$macro.lef }
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty $nldm/$macro.lib }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set log_dir [expr {[info exists ::env(CHECK_LOG_DIR)] ? $::env(CHECK_LOG_DIR) : [file dirname $::env(CHECK_DEF)]}]
file mkdir $log_dir
set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} { incr passed; puts "PASS $name: $detail" } else { incr failed; puts "FAIL $name: $detail" }
}

proc read_lines {path} {
    set fh [open $path]
    set lines [split [read $fh] \n]
    close $fh
    return $lines
}

proc first_of {items} {
    join [lrange $items 0 4] {; }
}

# CONSTRAINTS
# The timer only warns about a pattern that matches nothing, so its messages are kept and read back.
set sdc_log $log_dir/check_place_sdc.log
set sdc_error ""
if {[catch {tee -quiet -file $sdc_log [list read_sdc $::env(CHECK_SDC)]} message]} { set sdc_error $message }
set unmatched {}
foreach line [read_lines $sdc_log] {
    if {[regexp -nocase {not found|matches nothing|no match} $line]} { lappend unmatched [string trim $line] }
}
if {$sdc_error ne ""} { lappend unmatched "read_sdc stopped: $sdc_error" }
verdict [expr {![llength $unmatched]}] sdc_objects \
    [expr {[llength $unmatched] ? "[llength $unmatched] unmatched: [first_of $unmatched]" : "every object found"}]

# ENDPOINTS
set setup_log $log_dir/check_place_setup.log
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $setup_log
set warnings {}
foreach line [read_lines $setup_log] {
    if {[regexp {^Warning: (.*)$} $line -> summary]} {
        lappend warnings [list $summary]
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [llength $warnings]} {
        lset warnings end [concat [lindex $warnings end] [list $pin]]
    } elseif {[string trim $line] ne ""} {
        lappend warnings [list "unread line: [string trim $line]"]
    }
}

# A spare flop's clock is held low by its group's tie-low until a metal-only fix uses the flop, so
# those clock pins are the only unclocked ones allowed.
proc held_spare_clock {pin} {
    if {![regexp {^(spare_g\d+)_\w+/CLK$} $pin -> group]} { return 0 }
    set inst [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
    if {$inst eq "NULL"} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net ne "NULL" && [$net getName] eq "${group}_low"}]
}
set loose {}
set spare_clocks 0
foreach warning $warnings {
    set pins [lrange $warning 1 end]
    if {[string match *unclocked* [lindex $warning 0]]} {
        set others {}
        foreach pin $pins { if {![held_spare_clock $pin]} { lappend others $pin } }
        incr spare_clocks [expr {[llength $pins] - [llength $others]}]
        if {[llength $others]} { lappend loose "[llength $others] unclocked register/latch pins, such as [lindex $others 0]." }
    } else {
        lappend loose [lindex $warning 0]
    }
}
verdict [expr {![llength $loose]}] constrained \
    [expr {[llength $loose] ? [join $loose { }] : "every endpoint, register and port constrained, but the $spare_clocks clock pins of spare flops, held low"}]

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend macro_faults "$name is off the manufacturing grid" }
    # Flips need the symmetry that the LEF gives the macro. Rotations are refused, since they would
    # turn the macro's pins across their routing direction.
    set orient [$inst getOrient]
    if {($orient in {MY R180} && ![$master getSymmetryY]) || ($orient in {MX R180} && ![$master getSymmetryX])
        || $orient ni {R0 MY MX R180}} {
        lappend macro_faults "$name has orientation $orient"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict [expr {[llength $macros] && ![llength $macro_faults]}] macros \
    [expr {[llength $macro_faults] ? "[llength $macro_faults] faults: [first_of $macro_faults]"
        : "[llength $macros] macros fixed inside the core"}]

# CELLS
set placement_log $log_dir/check_place_cells.log
set placement_error ""
if {[catch {tee -quiet -file $placement_log {check_placement -verbose}} message]} { set placement_error $message }
set overlaps {}
foreach line [read_lines $placement_log] {
    if {[regexp {^\[(WARNING|ERROR) (DPL-[0-9]+)\] (.*)$} $line -> level id text]} { lappend overlaps "$id $text" }
}
verdict [expr {$placement_error eq "" && ![llength $overlaps]}] placement \
    [expr {[llength $overlaps] ? [first_of $overlaps] : ($placement_error eq "" ? "legal" : [string trim $placement_error])}]

# SUPPLIES
# Every power and ground pin must be on a supply net of its own kind, and every supply net needs a port and wires.
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set supply_faults {}
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    lappend supplies [$net getName]
    if {![llength [$net getBTerms]]} { lappend supply_faults "[$net getName] has no port" }
    if {![llength [$net getSWires]]} { lappend supply_faults "[$net getName] has no wires" }
}
foreach kind {POWER GROUND} {
    set found 0
    foreach net [$block getNets] { if {[$net getSigType] eq $kind} { set found 1 } }
    if {!$found} { lappend supply_faults "no $kind net" }
}
verdict [expr {![llength $open_pins] && ![llength $supply_faults]}] supplies \
    [expr {[llength $open_pins] || [llength $supply_faults]
        ? "[llength $open_pins] supply pins open ([first_of $open_pins]) [join $supply_faults {; }]"
        : "[join $supplies {, }] reach every supply pin"}]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
