# Channels between the partitions of the routed top

source [file join [file dirname [info script]] common.tcl]

set dir [level_dir rxe_top final.odb]
if {$dir eq ""} {
    verdict ""
}
set top [level_settings rxe_top]
set widest_allowed [dict get $top partition_channel_max]
read_db $dir/final.odb
set block [ord::get_db_block]

proc box_of {object} {
    set box [$object getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Measure the channels between neighbours in each row
set channels {}
foreach {row orient names} [dict get $top partition_rows] {
    set boxes {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            stop "the top has no partition $name"
        }
        lappend boxes [list $name {*}[box_of $inst]]
    }
    set boxes [lsort -real -index 1 $boxes]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        lassign [lindex $boxes [expr {$index - 1}]] left lx1 ly1 lx2 ly2
        lassign [lindex $boxes $index] right rx1 ry1 rx2 ry2
        set width [expr {$rx1 - $lx2}]
        set y1 [expr {max($ly1, $ry1)}]
        set y2 [expr {min($ly2, $ry2)}]
        say [format "%s row: %s to %s, %.2f um wide over %.2f um" $row $left $right $width [expr {$y2 - $y1}]]
        if {$width < 0 || $width > $widest_allowed + 1e-6} {
            miss [format "%.2f um between %s and %s, outside 0 to %.1f" $width $left $right $widest_allowed]
        }
        if {$y2 <= $y1} {
            miss "$left and $right do not face each other"
        }
        lappend channels [list "$left-$right" $lx2 $y1 $rx1 $y2]
    }
}

proc overlaps {box channel} {
    lassign $box x1 y1 x2 y2
    lassign $channel name cx1 cy1 cx2 cy2
    return [expr {$x1 < $cx2 - 1e-3 && $cx1 < $x2 - 1e-3 && $y1 < $cy2 - 1e-3 && $cy1 < $y2 - 1e-3}]
}

# Look for cells and rows in the channels
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [box_of $inst]
    foreach channel $channels {
        if {[overlaps $box $channel]} {
            lappend intruders "[$inst getName] in [lindex $channel 0]"
        }
    }
}
foreach row [$block getRows] {
    set box [box_of $row]
    foreach channel $channels {
        if {[overlaps $box $channel]} {
            lappend intruders "row [$row getName] in [lindex $channel 0]"
        }
    }
}
say "[llength $intruders] cells or rows in the channels"
if {[llength $intruders]} {
    miss "[llength $intruders] cells or rows in the channels: [join [lrange $intruders 0 4] {, }]"
}

set widths [lmap channel $channels {expr {[lindex $channel 3] - [lindex $channel 1]}}]
verdict [format "%d channels of %.2f to %.2f um, at most %.1f, with no cell or row" [llength $channels] \
    [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $widest_allowed]
