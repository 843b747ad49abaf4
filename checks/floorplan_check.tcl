# Floorplan and scan check

set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
set failures 0

proc report {verdict name text} {
    puts [format "%-4s %-22s %s" $verdict $name $text]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc expect {condition name text} {
    report [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}] $name $text
}

# Settings, technology set-up and the level's limits
source $::env(TECH_TCL)
source $::env(SETTINGS_DIR)/common.tcl
source $::env(SETTINGS_DIR)/$level.tcl
set limits [open $::env(LIMITS)]
set limits_text [read $limits]
close $limits
foreach key {top_layer top_supply_layer} {
    if {![regexp -line "^\\s*$key\\s*=\\s*\"(\[A-Za-z0-9\]+)\"" $limits_text -> limit($key)]} {
        report FAIL limits "no $key in $::env(LIMITS)"
        set limit($key) ""
    }
}

# Layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
puts "check: $level $stage from $::env(DEF)"

proc box_of {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc layer_number {name} {
    return [lsearch -exact $::routing_layers $name]
}

# Side of a macro that its signal pins line
proc pin_side {inst} {
    set xl 1e12; set yl 1e12; set xh -1e12; set yh -1e12
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_of [$iterm getBBox]] x1 y1 x2 y2
        set xl [expr {min($xl, $x1)}]; set yl [expr {min($yl, $y1)}]
        set xh [expr {max($xh, $x2)}]; set yh [expr {max($yh, $y2)}]
    }
    lassign [box_of [$inst getBBox]] mx1 my1 mx2 my2
    set distances [list west [expr {$xh - $mx1}] east [expr {$mx2 - $xl}] south [expr {$yh - $my1}] north [expr {$my2 - $yl}]]
    set best west
    foreach {side distance} $distances {
        if {$distance < [dict get $distances $best]} {
            set best $side
        }
    }
    return $best
}

# Strip of a given depth in front of one side of a box
proc strip {box side depth} {
    lassign $box x1 y1 x2 y2
    switch $side {
        west  { return [list [expr {$x1 - $depth}] $y1 $x1 $y2] }
        east  { return [list $x2 $y1 [expr {$x2 + $depth}] $y2] }
        south { return [list $x1 [expr {$y1 - $depth}] $x2 $y1] }
        north { return [list $x1 $y2 $x2 [expr {$y2 + $depth}]] }
    }
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 - 1e-3 && $bx1 < $ax2 - 1e-3 && $ay1 < $by2 - 1e-3 && $by1 < $ay2 - 1e-3}]
}

proc inside {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 >= $bx1 - 1e-3 && $ay1 >= $by1 - 1e-3 && $ax2 <= $bx2 + 1e-3 && $ay2 <= $by2 + 1e-3}]
}

# Gaps between a box and the core edges or other boxes, along x and y,
# where their projections overlap
proc gaps {box others} {
    lassign $box x1 y1 x2 y2
    lassign $::core_box cx1 cy1 cx2 cy2
    set found [list [list west core [expr {$x1 - $cx1}]] [list east core [expr {$cx2 - $x2}]] \
        [list south core [expr {$y1 - $cy1}]] [list north core [expr {$cy2 - $y2}]]]
    foreach {name other} $others {
        lassign $other ox1 oy1 ox2 oy2
        if {$oy1 < $y2 - 1e-3 && $y1 < $oy2 - 1e-3} {
            if {$ox1 >= $x2 - 1e-3} { lappend found [list east $name [expr {$ox1 - $x2}]] }
            if {$ox2 <= $x1 + 1e-3} { lappend found [list west $name [expr {$x1 - $ox2}]] }
        }
        if {$ox1 < $x2 - 1e-3 && $x1 < $ox2 - 1e-3} {
            if {$oy1 >= $y2 - 1e-3} { lappend found [list north $name [expr {$oy1 - $y2}]] }
            if {$oy2 <= $y1 + 1e-3} { lappend found [list south $name [expr {$y1 - $oy2}]] }
        }
    }
    return $found
}

# Nearest gap on each side
proc nearest_gaps {box others} {
    set nearest [dict create]
    foreach gap [gaps $box $others] {
        lassign $gap side name distance
        if {![dict exists $nearest $side] || $distance < [lindex [dict get $nearest $side] 1]} {
            dict set nearest $side [list $name $distance]
        }
    }
    return $nearest
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set macro_boxes {}
foreach inst $macros {
    lappend macro_boxes [$inst getName] [box_of [$inst getBBox]]
}
if {![llength $macros]} {
    report FAIL macros "no macro in the layout"
}

# Halos and placement status of every macro
set halo [expr {$level_kind eq "partition" ? $macro_halo : $partition_halo}]
set missing {}
foreach inst $macros {
    set box [$inst getHalo]
    if {$box eq "NULL" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}
            || min([$box xMin], [$box yMin], [$box xMax], [$box yMax]) < round($halo * $dbu)} {
        lappend missing [$inst getName]
    }
}
expect {[llength $missing] == 0} keep-outs \
    "[expr {[llength $macros] - [llength $missing]}] of [llength $macros] macros fixed with a halo of $halo um[expr {[llength $missing] ? ", not: $missing" : ""}]"

# Signal pins: edge and layer
proc pin_edges {names edge layers} {
    set wrong {}
    set die [$::block getDieArea]
    foreach name $names {
        set bterm [$::block findBTerm $name]
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend wrong "$name (no pin)"
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set on_edge [switch $edge {
                    north { expr {[$box yMax] == [$die yMax]} }
                    south { expr {[$box yMin] == [$die yMin]} }
                    west  { expr {[$box xMin] == [$die xMin]} }
                    east  { expr {[$box xMax] == [$die xMax]} }
                }]
                if {!$on_edge || $layer ni $layers} {
                    lappend wrong "$name ($layer)"
                }
            }
        }
    }
    return $wrong
}

proc signal_ports {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set signal_count [llength [signal_ports *]]
if {$level_kind eq "partition"} {
    set edge [dict get {top north bottom south left west right east} $port_edge]
    set wrong [pin_edges [signal_ports *] $edge [list $pin_layer]]
    expect {[llength $wrong] == 0 && $signal_count > 0} pin-sides \
        "$signal_count signal pins on the $edge edge on $pin_layer[expr {[llength $wrong] ? ", not: [lrange $wrong 0 9]" : ""}]"
} else {
    set south [signal_ports $south_ports]
    set west [signal_ports $west_ports]
    set wrong [concat [pin_edges $south south [list $south_pin_layer]] [pin_edges $west west [list $west_pin_layer]]]
    set placed_count [llength [lsort -unique [concat $south $west]]]
    expect {[llength $wrong] == 0 && $placed_count == $signal_count} pin-sides \
        "[llength $south] stream and clock pins south, [llength $west] ring, scan and reset pins west, of $signal_count[expr {[llength $wrong] ? ", not: [lrange $wrong 0 9]" : ""}]"
}

# Partition: memories from the data flow
if {$level_kind eq "partition"} {
    # Utilization of cells and memories, taps aside, before placement
    if {$stage eq "floorplan"} {
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *TAPCELL* [$master getName]]} {
                continue
            }
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        lassign $core_box cx1 cy1 cx2 cy2
        set utilization [expr {$area / (($cx2 - $cx1) * ($cy2 - $cy1))}]
        expect {abs($utilization - $start_utilization) <= $utilization_tolerance} utilization \
            [format "%.1f%% of the core against %.0f%% +- %.0f" [expr {100 * $utilization}] \
                [expr {100 * $start_utilization}] [expr {100 * $utilization_tolerance}]]
    }

    # Each pin edge faces open core or a channel of at least the minimum
    set problems {}
    set sides {}
    foreach inst $macros {
        set name [$inst getName]
        set box [box_of [$inst getBBox]]
        set side [pin_side $inst]
        dict set sides $name $side
        set others [dict remove [dict create {*}$macro_boxes] $name]
        set front [strip $box $side $memory_channel_min]
        if {![inside $front $core_box]} {
            lappend problems "$name pins face the edge"
        }
        dict for {other other_box} $others {
            if {[overlap $front $other_box]} {
                lappend problems "$name pins face $other closer than $memory_channel_min um"
            }
        }

        # No row piece under the tap width beside a macro, against the core
        # edge or another macro; gaps above and below leave full rows
        dict for {gap_side entry} [nearest_gaps $box $others] {
            lassign $entry other distance
            if {$gap_side in {east west} && $distance > 1e-3 && $distance < $memory_channel_min} {
                lappend problems [format "%s leaves %.2f um to %s on its %s side" $name $distance $other $gap_side]
            }
        }
        set flush 0
        foreach {gap_side entry} [nearest_gaps $box {}] {
            if {[lindex $entry 1] < 1e-3} {
                set flush 1
            }
        }
        if {!$flush} {
            lappend problems "$name is not flush with the core edge"
        }
    }
    expect {[llength $problems] == 0} channels "[llength $macros] memories, pin edges and gaps[expr {[llength $problems] ? ": [lrange $problems 0 5]" : ""}]"

    # Masks on the far edge in mirrored pairs, snapshots facing inward,
    # history at the port edge with pins away from the side edges
    set far [dict get {north south south north west east east west} $edge]
    set problems {}
    set masks {}
    foreach inst $macros {
        set name [$inst getName]
        lassign [box_of [$inst getBBox]] x1 y1 x2 y2
        lassign $core_box cx1 cy1 cx2 cy2
        set side [dict get $sides $name]
        if {[string match $mask_pattern $name]} {
            if {[lindex [dict get [nearest_gaps [list $x1 $y1 $x2 $y2] {}] $far] 1] > 1e-3} {
                lappend problems "$name is off the far edge"
            }
            lappend masks [list $x1 $name $side $x2]
        } elseif {[string match $snapshot_pattern $name]} {
            set inward [expr {($x1 + $x2) / 2 < ($cx1 + $cx2) / 2 ? "east" : "west"}]
            if {$side ne $inward} {
                lappend problems "$name faces $side, away from the automaton"
            }
        } elseif {[string match $history_pattern $name]} {
            set inward [expr {($x1 + $x2) / 2 < ($cx1 + $cx2) / 2 ? "east" : "west"}]
            if {$side ne $inward || abs([lindex [dict get [nearest_gaps [list $x1 $y1 $x2 $y2] {}] $edge] 1]) > 1e-3} {
                lappend problems "$name faces $side or is off the port edge"
            }
        } else {
            lappend problems "$name matches no memory pattern"
        }
    }
    set masks [lsort -real -index 0 $masks]
    for {set index 0} {$index + 1 < [llength $masks]} {incr index 2} {
        lassign [lindex $masks $index] left_x left_name left_side left_right
        lassign [lindex $masks [expr {$index + 1}]] right_x right_name right_side
        set channel [expr {$right_x - $left_right}]
        if {$left_side ne "east" || $right_side ne "west" || $channel < $memory_channel_min} {
            lappend problems [format "%s and %s face %s and %s across %.2f um" $left_name $right_name $left_side $right_side $channel]
        }
    }
    expect {[llength $problems] == 0 && [llength $masks] >= 3} orientation \
        "[llength $masks] mask memories in pairs on the $far edge[expr {[llength $problems] ? ": [lrange $problems 0 5]" : ""}]"
}

# Top: partitions in two rows facing the spine, plain channels
if {$level_kind eq "top"} {
    set problems {}
    set rows {}
    foreach {row orient names} $partition_rows {
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend problems "$name is missing"
                continue
            }
            if {[$inst getOrient] ne $orient} {
                lappend problems "$name is [$inst getOrient], not $orient"
            }
            set side [pin_side $inst]
            set facing [expr {$row eq "upper" ? "south" : "north"}]
            if {$side ne $facing} {
                lappend problems "$name port edge faces $side"
            }
            dict lappend rows $row [box_of [$inst getBBox]]
        }
    }
    set widest 0.0
    foreach {row boxes} $rows {
        set boxes [lsort -real -index 0 $boxes]
        for {set index 1} {$index < [llength $boxes]} {incr index} {
            set gap [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 2]}]
            set widest [expr {max($widest, $gap)}]
            if {$gap > $partition_channel_max || $gap < 0} {
                lappend problems [format "channel of %.2f um in the %s row" $gap $row]
            }
        }
    }
    expect {[llength $problems] == 0} partitions \
        [format "8 partitions facing the spine, widest channel %.2f um of %.1f%s" $widest $partition_channel_max \
            [expr {[llength $problems] ? ": [lrange $problems 0 5]" : ""}]]

    # M7 bands closed to the router and free of the block's own shapes
    set band_layer [$tech findLayer $m7_band_layer]
    set die_width [um [[$block getDieArea] dx]]
    set bands {}
    for {set x $m7_band_offset} {$x < $die_width} {set x [expr {$x + $m7_band_pitch}]} {
        lappend bands [list $x [expr {min($die_width, $x + $m7_band_width)}]]
    }
    set closed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $band_layer} {
            foreach band $bands {
                if {abs([um [$box xMin]] - [lindex $band 0]) < 1e-3 && abs([um [$box xMax]] - [lindex $band 1]) < 1e-3} {
                    incr closed
                }
            }
        }
    }
    set intruders 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne $m7_band_layer} {
                    continue
                }
                foreach band $bands {
                    if {[um [$sbox xMin]] < [lindex $band 1] && [um [$sbox xMax]] > [lindex $band 0]} {
                        incr intruders
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $m7_band_layer} {
                    continue
                }
                foreach band $bands {
                    if {[um [$box xMin]] < [lindex $band 1] && [um [$box xMax]] > [lindex $band 0]} {
                        incr intruders
                    }
                }
            }
        }
    }
    expect {$closed == [llength $bands] && $intruders == 0} m7-reservation \
        "$closed of [llength $bands] bands blocked, $intruders shapes in them"
}

# Routing layers of the flow and of every shape in the layout
set signal_top [lindex $signal_layers($level) 1]
set supply_top_found M1
set signal_top_found M1
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [layer_number [$layer getName]] > [layer_number $supply_top_found]} {
                set supply_top_found [$layer getName]
            }
        }
    }
    if {!$supply && [$net getWire] ne "NULL"} {
        foreach {name} [lsort -unique [lmap shape [[$net getWire] getShapes] {[[$shape getTechLayer] getName]}]] {
            if {[layer_number $name] > [layer_number $signal_top_found]} {
                set signal_top_found $name
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set name [[$box getTechLayer] getName]
            if {[layer_number $name] > [layer_number $signal_top_found]} {
                set signal_top_found $name
            }
        }
    }
}
expect {$signal_top eq $limit(top_layer)
        && [layer_number $signal_top_found] <= [layer_number $limit(top_layer)]
        && [layer_number $supply_top_found] <= [layer_number $limit(top_supply_layer)]} routing-layers \
    "flow routes to $signal_top, signals reach $signal_top_found and supply $supply_top_found, against $limit(top_layer) and $limit(top_supply_layer)"

# Scan chains: trace each from its input port to its output port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input NULL
        foreach pin {CLK A} {
            if {[set input [[$driver getInst] findITerm $pin]] ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A partition's chain j runs from its scan_in[j] to its scan_out[j], on the
# clock that the partition's settings give it
proc partition_chain_clock {index} {
    set reader [interp create]
    $reader eval [list source [file join $::env(SETTINGS_DIR) $::partition_master.tcl]]
    set chains [$reader eval {set scan_chains}]
    interp delete $reader
    return [dict get $chains $index]
}

# Next scan data pin, partition scan input or the chain's output port behind
# a net, through the buffers and inverters that repair may have put in
proc chain_successor {net out_port {depth 0}} {
    if {$depth > 16} {
        return NULL
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_port} {
            return PORT
        }
    }
    foreach iterm [$net getITerms] {
        set mterm [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$mterm eq $::scan_data_pin && [$inst findITerm $::scan_enable_pin] ne "NULL"} {
            return $iterm
        }
        if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^scan_in\[\d+\]$} $mterm]} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [chain_successor [$output getNet] $out_port [expr {$depth + 1}]]
                if {$found ne "NULL"} {
                    return $found
                }
            }
        }
    }
    return NULL
}

if {$stage eq "placed"} {
    set chained {}
    set problems {}
    set lengths {}
    foreach {chain port} $scan_chains {
        set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
        set out_port "$scan_out_port\[$chain\]"
        set clocks {}
        set length 0
        set last_flop ""
        set ended 0
        for {set hops 0} {$hops < 100000} {incr hops} {
            set next [chain_successor $net $out_port]
            if {$next eq "PORT"} {
                set ended 1
                break
            }
            if {$next eq "NULL"} {
                break
            }
            set inst [$next getInst]
            if {[[$inst getMaster] getType] eq "BLOCK"} {
                regexp {\[(\d+)\]} [[$next getMTerm] getName] -> index
                lappend clocks [partition_chain_clock $index]
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
                set last_flop ""
            } else {
                lappend clocks [clock_port [$inst findITerm CLK]]
                lappend chained [$inst getName]
                set last_flop [$inst getName]
                incr length
                set net [[$inst findITerm QN] getNet]
            }
            if {$net eq "NULL"} {
                break
            }
        }
        set clocks [lsort -unique $clocks]
        dict set lengths $chain $length
        if {!$ended} {
            lappend problems "chain $chain does not reach $out_port"
        } elseif {$clocks ne [list $port]} {
            lappend problems "chain $chain runs on {$clocks}, not $port"
        }
        foreach pattern $sync_first_stage_patterns {
            if {$last_flop ne "" && [string match $pattern $last_flop]} {
                lappend problems "chain $chain ends on the first synchronizer stage $last_flop"
            }
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm $scan_data_pin] ne "NULL" && [$inst findITerm $scan_enable_pin] ne "NULL"} {
            incr scan_flops
        }
    }
    set unique [llength [lsort -unique $chained]]
    if {$unique != [llength $chained] || $unique != $scan_flops} {
        lappend problems "$unique of $scan_flops scan flops on the chains, [llength $chained] visits"
    }
    expect {[llength $problems] == 0 && [dict size $lengths] == [llength $scan_chains] / 2} scan-chains \
        "[dict size $lengths] chains, one clock each, lengths [dict values $lengths][expr {[llength $problems] ? ": [lrange $problems 0 5]" : ""}]"
}

if {$failures} {
    puts "check: $level $stage FAILED, $failures checks"
    exit 1
}
puts "check: $level $stage passed"
