# Reserved M7 bands of the routed top

source [file join [file dirname [info script]] common.tcl]

set dir [level_dir rxe_top final.def]
if {$dir eq ""} {
    verdict ""
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [env_value BLOCK_LEFS]] {
    need $lef
    read_lef $lef
}
read_def $dir/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer $m7_band_layer]
if {$layer eq "NULL"} {
    stop "the technology has no layer $m7_band_layer"
}

# Place the chip's bands from the block's origin
set bands {}
set width [um [$die dx]]
set start [expr {$m7_band_offset - ceil($m7_band_offset / $m7_band_pitch) * $m7_band_pitch}]
for {set x $start} {$x < $width} {set x [expr {$x + $m7_band_pitch}]} {
    set low [expr {max(0.0, $x)}]
    set high [expr {min($width, $x + $m7_band_width)}]
    if {$high > $low} {
        lappend bands [list [expr {[$die xMin] + round($low * $dbu)}] [expr {[$die xMin] + round($high * $dbu)}]]
    }
}
say [format "%d bands of %.2f um on a %.2f um pitch from x = %.2f um, over a die %.2f um wide" \
    [llength $bands] $m7_band_width $m7_band_pitch $m7_band_offset $width]

set counts [dict create wire 0 via 0 pin 0 supply 0]
set found [dict create]
proc inspect {kind owner x1 x2} {
    dict incr ::counts $kind
    foreach band $::bands {
        lassign $band low high
        if {$x1 < $high && $x2 > $low} {
            dict lappend ::found $kind [format "%s at x %.3f to %.3f um" $owner [um $x1] [um $x2]]
        }
    }
}

# Find the M7 boxes of a placed via
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
    }
    return $boxes
}

# Check the routed wires and their vias
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [via_boxes $via $x $y] {
                inspect via [$net getName] {*}$box
            }
        } elseif {[$shape getTechLayer] eq $layer} {
            inspect wire [$net getName] [$shape xMin] [$shape xMax]
        }
    }
}

# Check the supply straps and their vias
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach span [via_boxes $via $x $y] {
                    inspect supply [$net getName] {*}$span
                }
            } elseif {[$box getTechLayer] eq $layer} {
                inspect supply [$net getName] [$box xMin] [$box xMax]
            }
        }
    }
}

# Check the pins
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                inspect pin [$bterm getName] [$box xMin] [$box xMax]
            }
        }
    }
}

dict for {kind count} $counts {
    set inside [expr {[dict exists $found $kind] ? [llength [dict get $found $kind]] : 0}]
    say [format "%-6s %7d M7 shapes, %d in the bands" $kind $count $inside]
    if {$inside} {
        miss "$inside $kind shapes in the bands: [join [lrange [dict get $found $kind] 0 4] {, }]"
    }
}
if {![dict get $counts wire] || ![dict get $counts supply]} {
    miss "the top has no M7 wires or straps to judge, so $dir/final.def is not the routed top"
}
verdict "[tcl::mathop::+ {*}[dict values $counts]] top M7 shapes, none in the [llength $bands] bands"
