package require json

set fh [open $::env(VIEW_FACTS)]
set facts [json::json2dict [read $fh]]
close $fh
set cell [dict get $facts cell]
source [file join [file dirname [info script]] readback.tcl]

set signal_pins {}
dict for {pin info} [dict get $facts pins] {
    if {[dict get $info use] ni {power ground}} { lappend signal_pins $pin }
}

# ABSTRACT
read_lef $::env(TECH_LEF)
set lef $::env(VIEW_LEF)
attempt "lef read" {read_lef $lef} $lef
set master [[ord::get_db] findMaster $cell]
check "lef macro" [expr {$master ne "NULL"}] "$cell in $lef"
if {$master ne "NULL"} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    check "lef class" [expr {[$master getType] eq "BLOCK"}] [$master getType]
    check "lef size" [expr {abs($width - [dict get $facts width]) < 0.001 && abs($height - [dict get $facts height]) < 0.001}] \
        [format "%.3f x %.3f um, expected %.3f x %.3f um" $width $height [dict get $facts width] [dict get $facts height]]

    set names [lmap mterm [$master getMTerms] { $mterm getName }]
    compare "lef pins" [dict keys [dict get $facts pins]] $names
    set wrong {}
    foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {![dict exists $facts pins $pin]} continue
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
        set expected [dict get $facts pins $pin]
        if {[string tolower [$mterm getIoType]] ne [dict get $expected direction]
                || [lsort -unique $layers] ne [lsort -unique [dict get $expected layers]]} {
            lappend wrong "$pin ([string tolower [$mterm getIoType]] on [lsort -unique $layers])"
        }
    }
    check "lef pin directions and layers" [expr {![llength $wrong]}] "[llength $wrong] differ from the layout [lrange $wrong 0 4]"

    set blocked {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} { lappend blocked [[$box getTechLayer] getName] }
    }
    set open [lmap layer [dict get $facts obs_layers] { if {$layer in $blocked} continue; set layer }]
    check "lef obstruction" [expr {![llength $open]}] "blocked [lsort -unique $blocked], not blocked [lrange $open 0 end]"
}

# TIMING MODEL
# The library is named after the corner in its file name, so that a wrong copy is seen.
set lib $::env(VIEW_LIB)
regexp {_([A-Za-z]+)\.lib$} $lib -> corner
set corner [string toupper $corner]
set library ${cell}_$corner
attempt "liberty read" {read_liberty $lib} $lib
set lib_cell [get_lib_cells -quiet $library/$cell]
check "liberty cell" [expr {[llength $lib_cell] == 1}] "$cell in library $library"
if {[llength $lib_cell]} {
    # Buses come as a name of their own beside their bits.
    set names {}
    set wrong {}
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
        set pin [get_name $lib_pin]
        if {$pin ni $signal_pins && [lsearch -glob $signal_pins "$pin\\\[*"] >= 0} continue
        lappend names $pin
        if {[dict exists $facts pins $pin] && [get_property $lib_pin direction] ne [dict get $facts pins $pin direction]} {
            lappend wrong "$pin ([get_property $lib_pin direction])"
        }
    }
    compare "liberty pins" $signal_pins $names
    check "liberty directions" [expr {![llength $wrong]}] "[llength $wrong] differ [lrange $wrong 0 4]"

    set clocks [lmap pin [dict get $facts clocks] {
        set lib_pin [get_lib_pins -quiet $library/$cell/$pin]
        if {![llength $lib_pin] || ![get_property $lib_pin is_register_clock]} continue
        set pin
    }]
    compare "liberty clocks" [dict get $facts clocks] $clocks

    set roles {}
    foreach arcs [[lindex $lib_cell 0] timing_arc_sets] { dict incr roles [$arcs role] }
    set counts [lmap role {setup hold {Reg Clk to Q} {max clock tree path} {min clock tree path}} {
        expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}
    }]
    lassign $counts setup hold launch late early
    set trees [llength [dict get $facts tree_clocks]]
    check "liberty arcs" [expr {$setup && $hold && $launch && $late == $trees && $early == $trees}] \
        "setup $setup, hold $hold, clock to output $launch, clock tree paths $late late and $early early for $trees clocks"

    set area [get_property $lib_cell area]
    check "liberty area" [expr {$area > 0 && $area <= [dict get $facts width] * [dict get $facts height]}] \
        [format "%.1f um2 within the outline" $area]
}

# CLOCK INSERTION
# The model is linked under a wrapper that drives only its clock pins, and the
# internal latency is read at two input slews.
set trees [dict get $facts tree_clocks]
if {[llength $trees] && !$failed} {
    set wrapper [file join [file dirname $::env(VIEW_FACTS)] ${cell}_${corner}_wrapper.v]
    set fh [open $wrapper w]
    puts $fh "module ${cell}_wrapper ([join $trees {, }]);"
    foreach pin $trees { puts $fh "  input $pin;" }
    puts $fh "  $cell u_view ([join [lmap pin $trees { format ".%s(%s)" $pin $pin }] {, }]);"
    puts $fh "endmodule"
    close $fh
    read_verilog $wrapper
    link_design ${cell}_wrapper
    foreach pin $trees { create_clock -name $pin -period 1000 [get_ports $pin] }
    set_propagated_clock [all_clocks]
    foreach slew {0 40} {
        set_input_transition $slew [get_ports $trees]
        sta::redirect_string_begin
        report_clock_latency -include_internal_latency -digits 1
        set text [sta::redirect_string_end]
        foreach section [lrange [split [string map {"Clock " \x01} $text] \x01] 1 end] {
            set clock [lindex $section 0]
            if {[regexp {rise -> rise.*?([-\d.]+)\s+([-\d.]+) internal clock latency} $section -> early late]} {
                puts [format "model %s %s %s: clock tree path %.1f to %.1f ps at %d ps slew" \
                    $cell $corner $clock $early $late $slew]
            }
        }
    }
}

finish
