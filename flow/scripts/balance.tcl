# Partition clock balance on the routed top

set script_dir [file dirname [info script]]
source [file join $script_dir common.tcl]
source [file join $script_dir partition_clock.tcl]

set clock_tree_built 1
open_stage route $timing_corners
bar_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layer_range
read_spef $level_dir/route.spef
read_partition_latency
set slow [lindex $timing_corners [lsearch -exact [lmap name $timing_corners {set corner_role($name)}] slow]]
set fast [lindex $timing_corners [lsearch -exact [lmap name $timing_corners {set corner_role($name)}] fast]]

# Time the database at each corner in a session of its own, which loads
# that corner alone, and read back {port corner instance arrival offset}
proc measure {round} {
    set work $::level_dir/balance
    file mkdir $work
    write_db $work/round$round.odb
    set rows {}
    foreach corner $::timing_corners {
        set out $work/round${round}_$corner.txt
        exec env BALANCE_CORNER=$corner BALANCE_DB=$work/round$round.odb BALANCE_SPEF=$::spef \
            BALANCE_OUT=$out {*}$::env(PNR) [file join $::script_dir clock_offsets.tcl] \
            > $work/round${round}_$corner.log 2>@1
        set channel [open $out]
        foreach line [split [string trim [read $channel]] \n] {
            lappend rows $line
        }
        close $channel
    }
    file delete $work/round$round.odb
    return $rows
}

proc offset_of {rows port corner name} {
    foreach row $rows {
        lassign $row row_port row_corner row_name arrival offset
        if {$row_port eq $port && $row_corner eq $corner && $row_name eq $name} {
            return [list $arrival $offset]
        }
    }
    error "no offset of $name/$port at $corner"
}

proc report_offsets {rows label} {
    set worst 0.0
    foreach row $rows {
        lassign $row port corner name arrival offset
        puts [format "  %s/%s %s at %s: pin %.1f ps, registers %+.1f ps from the top's" $name $port $label $corner $arrival $offset]
        if {$port in $::partition_tree_ports} {
            set worst [expr {max($worst, abs($offset))}]
        }
    }
    return $worst
}

# Delay change at the slow corner that centres a partition between its two
# corners' offsets, with the fast corner's change at the ratio of the pin's
# arrivals
proc wanted_change {slow_offset fast_offset ratio} {
    set best {}
    foreach change [list [expr {-$slow_offset}] [expr {-$fast_offset / $ratio}] \
        [expr {-($slow_offset + $fast_offset) / (1.0 + $ratio)}]] {
        set cost [expr {max(abs($slow_offset + $change), abs($fast_offset + $ratio * $change))}]
        if {![llength $best] || $cost < [lindex $best 1]} {
            set best [list $change $cost]
        }
    }
    return [lindex $best 0]
}

# Worst offset over both corners that the present arrivals foretell
proc foretold_cost {port targets} {
    set cost 0.0
    foreach {name values} $targets {
        lassign $values start slow_offset fast_offset ratio
        set change [expr {[get_property [get_pins $name/$port] arrival_max_rise] - $start}]
        set cost [expr {max($cost, abs($slow_offset + $change), abs($fast_offset + $ratio * $change))}]
    }
    return $cost
}

# A delay cell in front of a partition's driver, or a resized cell of the
# distribution, as an edit that can be undone
proc insert_delay {driver} {
    set input [$driver findITerm A]
    set net [$input getNet]
    lassign [centre [$driver getBBox]] x y
    set cell [new_clock_buffer [$driver getName]_delay_[incr ::balance_count] $::balance_delay_cell \
        [to_um $x] [to_um $y]]
    set output [new_clock_net [$cell getName]_net]
    $input disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $input connect $output
    return $cell
}

proc remove_delay {driver cell} {
    set net [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    set input [$driver findITerm A]
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $input connect $net
}

proc apply_edit {edit} {
    lassign $edit kind inst master
    if {$kind eq "size"} {
        set old [[$inst getMaster] getName]
        replace_cell [$inst getName] $master
        return [list size $inst $old]
    }
    return [list delay $inst [insert_delay $inst]]
}

proc undo_edit {undo} {
    lassign $undo kind inst value
    if {$kind eq "size"} {
        replace_cell [$inst getName] $value
    } else {
        remove_delay $inst $value
    }
}

# Take the edit that brings the foretold worst offset down most, one at a
# time, until none gains
proc balance_port {port rows} {
    set targets {}
    foreach pin [partition_clock_pins $port] {
        set name [lindex $pin 0]
        lassign [offset_of $rows $port $::slow $name] slow_arrival slow_offset
        lassign [offset_of $rows $port $::fast $name] fast_arrival fast_offset
        set start [get_property [get_pins $name/$port] arrival_max_rise]
        lappend targets $name [list $start $slow_offset $fast_offset [expr {$fast_arrival / $slow_arrival}]]
    }
    set cost [foretold_cost $port $targets]
    set cells [partition_tree_cells $port]
    unset_dont_touch [lmap inst $cells {$inst getName}]
    set changed {}
    for {set move 0} {$move < $::balance_max_edits} {incr move} {
        set edits {}
        foreach inst [partition_tree_cells $port] {
            # The feed also clocks the register tree, so only the cells
            # beyond the root move the partitions against the top
            if {![regexp {_tree_(node|repeater|driver)_} [$inst getName]] || [string match *_delay_* [$inst getName]]} {
                continue
            }
            foreach master $::balance_sizes {
                if {$master ne [[$inst getMaster] getName]} {
                    lappend edits [list size $inst $master]
                }
            }
            if {[string match *_driver_* [$inst getName]]} {
                lappend edits [list delay $inst]
            }
        }
        set best {}
        foreach edit $edits {
            set undo [apply_edit $edit]
            set trial [foretold_cost $port $targets]
            undo_edit $undo
            if {![llength $best] || $trial < [lindex $best 1]} {
                set best [list $edit $trial]
            }
        }
        if {![llength $best] || [lindex $best 1] > $cost - $::balance_min_gain} {
            break
        }
        lassign $best edit cost
        set undo [apply_edit $edit]
        lappend changed [lindex $edit 1]
        if {[lindex $undo 0] eq "delay"} {
            lappend changed [lindex $undo 2]
        }
        puts [format "  %s: %s %s, foretold worst offset %.1f ps" $port [lindex $edit 0] \
            [[lindex $edit 1] getName] $cost]
    }
    set_dont_touch [lmap inst [partition_tree_cells $port] {$inst getName}]
    return [lsort -unique $changed]
}

# Legalize the changed cells alone and route their nets again
proc route_changes {changed} {
    set held {}
    foreach inst [[block] getInsts] {
        if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    set violations $::level_dir/reports/balance.drc.rpt
    file delete $violations
    detailed_route -output_drc $violations -droute_end_iter $::route_end_iterations -verbose 1 \
        {*}$::detailed_route_tool_options
    set markers [marker_count $violations]
    puts "detailed route: $markers violations after the balance"
    if {$markers > $::route_violation_limit} {
        error "routing the balance leaves $markers violations: read $violations"
    }
}

step "timing the partitions' clocks on the extracted wires"
set spef $level_dir/route.spef
set rows [measure 0]
set worst [report_offsets $rows routed]
set balance_count 0
for {set round 1} {$round <= $balance_rounds && $worst > $balance_window} {incr round} {
    step [format "balance round %d, worst offset %.1f ps" $round $worst]
    global_route -start_incremental
    set changed {}
    foreach port $partition_tree_ports {
        lappend changed {*}[balance_port $port $rows]
    }
    if {![llength $changed]} {
        global_route -end_incremental
        puts "  no edit gains; the balance stops"
        break
    }
    route_changes $changed
    extract_routed balance
    set spef $level_dir/balance.spef
    set rows [measure $round]
    set worst [report_offsets $rows "round $round"]
}
puts [format "balance: worst partition offset %.1f ps over the corners, window %.1f ps" $worst $balance_window]
if {![file exists $level_dir/balance.spef]} {
    file copy -force $level_dir/route.spef $level_dir/balance.spef
}
report_design_area
report_corner_timing balance
save_stage balance 1
