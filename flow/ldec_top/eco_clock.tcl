set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# The spare flops whose clock the patch table moves, and their leaf nets.
set handle [open $::env(ECO_PATCH)]
set clocked {}
foreach line [split [read $handle] "\n"] {
    set words [regsub {#.*} $line {}]
    if {[llength $words] == 3 && [lindex $words 1] eq "CLK"} { lappend clocked [lindex $words 0] [lindex $words 2] }
}
close $handle
if {![llength $clocked]} { error "no clock pin in $::env(ECO_PATCH)" }

# LEAF ARRIVALS
# Late arrivals of the rising edge at the leaf's register pins, and the early one at the new sink.
set corner $::env(TOP_CORNERS)
foreach {flop leaf} $clocked {
    set late {}
    foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction==input"] {
        if {[get_full_name $pin] eq "$flop/CLK"} continue
        lappend late [get_property $pin arrival_max_rise]
    }
    puts [format "leaf %s %s: %d other sinks, late arrival %.1f to %.1f ps, spread %.1f ps" $leaf $corner \
        [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
    set pin [get_pins -quiet $flop/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [get_nets -of_objects $pin] eq "" || [get_full_name [get_nets -of_objects $pin]] ne $leaf} {
        puts "sink $flop/CLK $corner: not on $leaf"
    } else {
        puts [format "sink %s/CLK %s: late arrival %.1f ps, early %.1f ps" $flop $corner $arrival \
            [get_property $pin arrival_min_rise]]
    }
}
report_clock_skew -clock clk -digits 1
