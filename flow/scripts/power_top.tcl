# Top power grid above the partitions, sourced by the power stage

set die [[block] getDieArea]
set die_width [to_um [$die dx]]
set die_height [to_um [$die dy]]

# Memory rows of the placed partitions, as y spans in the top
source $::env(BLOCK_DATA)
lassign $partition_outline part_width part_height
set memory_rows {}
foreach inst [insts_matching *] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    lassign [$inst getLocation] x y
    set y [to_um $y]
    foreach memory $partition_memories {
        lassign $memory kind name mx my mw mh
        if {$kind ne "mask"} {
            continue
        }
        if {[$inst getOrient] eq "MX"} {
            lappend memory_rows [list [expr {$y + $part_height - $my - $mh}] [expr {$y + $part_height - $my}]]
        } else {
            lappend memory_rows [list [expr {$y + $my}] [expr {$y + $my + $mh}]]
        }
    }
}
set memory_rows [lsort -unique -real -index 0 $memory_rows]
puts "memory rows: [join [lmap row $memory_rows {format {%.2f-%.2f} {*}$row}] {, }]"

proc in_memory_row {low high} {
    foreach row $::memory_rows {
        lassign $row row_low row_high
        if {$high > $row_low && $low < $row_high} {
            return 1
        }
    }
    return 0
}

# Drop M7 through the gaps between the reserved bands
add_pdn_stripe -grid core -layer M7 -width [dict get $strap_M7 width] -spacing [dict get $strap_M7 spacing] \
    -pitch $m7_band_pitch -offset [top_m7_strap_offset] -starts_with GROUND

# Lay M8 across, one rail every half pitch, wider over the memory rows
set pitch [dict get $strap_M8 pitch]
set count 0
for {set y [dict get $strap_M8 offset]} {$y < $die_height} {set y [expr {$y + $pitch / 2.0}]} {
    set net [expr {$count % 2 == 0 ? $ground_net : $power_net}]
    set width [dict get $strap_M8 width]
    if {[in_memory_row [expr {$y - $width}] [expr {$y + $width}]]} {
        set width [dict get $strap_M8 wide]
    }
    # The offset is the strap's lower edge, so the whole width must fit.
    if {$y + $width < $die_height} {
        add_pdn_stripe -grid core -layer M8 -width $width -pitch $die_height -offset $y \
            -number_of_straps 1 -nets $net
    }
    incr count
}

# Put a pair of M9 straps under every bump column of each rail
set bumps {}
lassign $bump_origin origin_x origin_y
lassign $bump_ground_offset offset_x offset_y
foreach net [list $power_net $ground_net] {
    set start_x [expr {$net eq $power_net ? $origin_x : $origin_x + $offset_x}]
    set start_y [expr {$net eq $power_net ? $origin_y : $origin_y + $offset_y}]
    for {set x $start_x} {$x + $bump_pad / 2.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $start_y} {$y + $bump_pad / 2.0 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            lappend bumps [list $net $x $y]
        }
    }
}
set pair [dict get $strap_M9 pair]
set m9_straps {}
foreach net [list $power_net $ground_net] {
    set start_x [expr {$net eq $power_net ? $origin_x : $origin_x + $offset_x}]
    for {set x $start_x} {$x + $bump_pad / 2.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        foreach centre [list [expr {$x - $pair / 2.0}] [expr {$x + $pair / 2.0}]] {
            add_pdn_stripe -grid core -layer M9 -width [dict get $strap_M9 width] -pitch $die_width \
                -offset $centre -number_of_straps 1 -nets $net
            lappend m9_straps [list $net $centre]
        }
    }
}

add_connects core $grid_connects

# Widen the M9 straps where they cross the memory rows, after pdngen has
# laid them; the wider metal overlaps the strap and its vias stay
proc widen_m9_over_memory_rows {} {
    set layer [[[ord::get_db] getTech] findLayer M9]
    set half [expr {[dict get $::strap_M9 wide] / 2.0}]
    set count 0
    foreach strap $::m9_straps {
        lassign $strap net_name centre
        set swire [lindex [[[block] findNet $net_name] getSWires] 0]
        foreach row $::memory_rows {
            lassign $row low high
            odb::dbSBox_create $swire $layer [to_dbu [expr {$centre - $half}]] [to_dbu $low] \
                [to_dbu [expr {$centre + $half}]] [to_dbu $high] STRIPE
            incr count
        }
    }
    puts "widened $count M9 strap pieces over the memory rows"
}

# Clip the supply shapes and pins to the die. pdngen runs the straps a few
# nanometres past the die edge, which leaves a minimum step at each end.
proc clip_to_die {} {
    set die [[block] getDieArea]
    set clipped 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$die contains [$sbox getBox]]} {
                    continue
                }
                set box [list [expr {max([$sbox xMin], [$die xMin])}] [expr {max([$sbox yMin], [$die yMin])}] \
                    [expr {min([$sbox xMax], [$die xMax])}] [expr {min([$sbox yMax], [$die yMax])}]]
                set layer [$sbox getTechLayer]
                set shape [$sbox getWireShapeType]
                set direction [$sbox getDirection]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $layer {*}$box $shape $direction
                incr clipped
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach pin_box [$bpin getBoxes] {
                    if {![$die contains [$pin_box getBox]]} {
                        set box [list [expr {max([$pin_box xMin], [$die xMin])}] [expr {max([$pin_box yMin], [$die yMin])}] \
                            [expr {min([$pin_box xMax], [$die xMax])}] [expr {min([$pin_box yMax], [$die yMax])}]]
                        set layer [$pin_box getTechLayer]
                        set status [$bpin getPlacementStatus]
                        odb::dbBPin_destroy $bpin
                        set bpin [odb::dbBPin_create $bterm]
                        odb::dbBox_create $bpin $layer {*}$box
                        $bpin setPlacementStatus $status
                        incr clipped
                        break
                    }
                }
            }
        }
    }
    puts "clipped $clipped supply shapes and pins to the die"
}

# Join the partitions' M6 straps from M7 outside the bands
define_pdn_grid -macro -name partitions -cells $partition_master -voltage_domains CORE -grid_over_boundary
add_connects partitions $partition_connects

# Record the bumps and the IR feed points, where a rail's M9 straps cross
# under its pads
proc write_bumps {} {
    set out [open $::level_dir/bumps.csv w]
    puts $out "net,x_um,y_um,pad_um"
    foreach bump $::bumps {
        puts $out [format "%s,%.3f,%.3f,%.1f" {*}$bump $::bump_pad]
    }
    close $out
    set out [open $::level_dir/power_sources.toml w]
    puts $out "# IR feed points of $::level: where each rail's M9 straps cross under its bump pads, generated"
    foreach net [list $::power_net $::ground_net] {
        set points {}
        foreach bump $::bumps {
            lassign $bump bump_net x y
            if {$bump_net ne $net} {
                continue
            }
            foreach strap $::m9_straps {
                lassign $strap strap_net centre
                if {$strap_net eq $net && abs($centre - $x) <= $::bump_pad / 2.0} {
                    foreach dy [list [expr {-$::bump_pad / 2.0}] 0.0 [expr {$::bump_pad / 2.0}]] {
                        lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
                    }
                }
            }
        }
        puts $out "sources.$net = \[[join $points {, }]\]"
    }
    close $out
    puts "wrote [llength $::bumps] bumps to $::level_dir/bumps.csv"
}
write_bumps
