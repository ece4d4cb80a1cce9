# Rectangles of the die box outside the holes, in horizontal slabs.
proc free_rects {die holes} {
    lassign $die x0 y0 x1 y1
    set ys [list $y0 $y1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        foreach y [list $hy0 $hy1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
    }
    set ys [lsort -integer -unique $ys]
    set rects {}
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 <= $ya && $hy1 >= $yb} {
                lappend spans [list [expr {max($hx0, $x0)}] [expr {min($hx1, $x1)}]]
            }
        }
        set x $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span sx0 sx1
            if {$sx0 > $x} { lappend rects [list $x $ya $sx0 $yb] }
            set x [expr {max($x, $sx1)}]
        }
        if {$x < $x1} { lappend rects [list $x $ya $x1 $yb] }
    }
    return $rects
}

# PIN CUTS
# The writer blocks every layer in use over the whole die, pins included. Each pin is cut out of its
# layer's blockage, with a spacing around it, so the top can reach the signal pins and drop its M7
# vias onto the M6 supply stripes.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set holes [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            # The blockage around the hole is wide metal, so the hole keeps the spacing that the
            # layer's table gives next to wide metal (72 nm on M5), not the minimum.
            set space [$layer getSpacing [expr {10 * $dbu}] [expr {10 * $dbu}]]
            dict lappend holes [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        }
    }
}

# ABSTRACT
set lef $results/[$block getName].lef
write_abstract_lef -bloat_occupied_layers $lef
set fh [open $lef]
set text [read $fh]
close $fh
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
dict for {layer boxes} $holes {
    set lines {}
    foreach rect [free_rects $die_box $boxes] {
        set microns [lmap value $rect { format %.3f [expr {$value / double($dbu)}] }]
        lappend lines "     RECT  [join $microns] ;"
    }
    set pattern "(\n    LAYER $layer ;\n)(?:\[ \t\]+RECT\[^\n\]*\n)+"
    if {![regsub $pattern $text "\\1[join $lines \n]\n" text]} { error "no $layer blockage in $lef" }
    puts "abstract: $layer blockage cut around [llength $boxes] pin shapes, [llength $lines] rectangles"
}
set fh [open $lef w]
puts -nonewline $fh $text
close $fh
