set passed 0
set failed 0

proc check {name ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $text"
    } else {
        incr ::failed
        puts "FAIL $name: $text"
    }
}

# Run a read in the caller's scope, and pass it when it raises no error.
proc attempt {name script text} {
    set ok [expr {![catch {uplevel 1 $script} message]}]
    check $name $ok [expr {$ok ? $text : "$text: $message"}]
    return $ok
}

proc compare {name expected found} {
    set missing [lmap item $expected { if {$item in $found} continue; set item }]
    set extra [lmap item $found { if {$item in $expected} continue; set item }]
    check $name [expr {![llength $missing] && ![llength $extra]}] \
        "[llength $found] of [llength $expected], missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}
