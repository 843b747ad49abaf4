# Rectangle helpers

# Whether two rectangles share area, edges apart
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# The parts of a rectangle outside a window, the whole rectangle where they
# share no area
proc subtract {rect window} {
    lassign $rect x1 y1 x2 y2
    lassign $window wx1 wy1 wx2 wy2
    if {$x2 <= $wx1 || $x1 >= $wx2 || $y2 <= $wy1 || $y1 >= $wy2} {
        return [list $rect]
    }
    set parts {}
    if {$y1 < $wy1} {
        lappend parts [list $x1 $y1 $x2 $wy1]
    }
    if {$y2 > $wy2} {
        lappend parts [list $x1 $wy2 $x2 $y2]
    }
    set low [expr {max($y1, $wy1)}]
    set high [expr {min($y2, $wy2)}]
    if {$x1 < $wx1} {
        lappend parts [list $x1 $low $wx1 $high]
    }
    if {$x2 > $wx2} {
        lappend parts [list $wx2 $low $x2 $high]
    }
    return $parts
}
