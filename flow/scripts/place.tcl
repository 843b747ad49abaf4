# Placement and scan stitching

source [file join [file dirname [info script]] common.tcl]

open_stage scan
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layer_range

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm $::scan_data_pin] ne "NULL" && [$inst findITerm $::scan_enable_pin] ne "NULL"}]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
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
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input NULL
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set input $candidate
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

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along horizontal bands, west to east and back
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $key $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc is_first_sync_stage {inst} {
    foreach pattern $::sync_first_stage_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Hook a chain of flops behind a scan input. What the input drove already,
# such as a partition's chain, then hangs on the last flop; else the last
# flop drives the scan output, whose tie cell goes.
proc stitch_chain {chain flops scan_in_net scan_out_port} {
    # Move a first synchronizer stage off the end of the chain
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [is_first_sync_stage [lindex $flops $index]]} {incr index -1} {}
    if {$index < 0} {
        error "chain $chain holds only first synchronizer stages"
    }
    if {$index != $last} {
        set tail [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend flops $tail
    }

    set onward [lmap iterm [$scan_in_net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    set previous $scan_in_net
    foreach flop $flops {
        [$flop findITerm $::scan_data_pin] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [block] [$flop getName]_scan_q]
            [$flop findITerm QN] connect $previous
        }
    }

    if {[llength $onward]} {
        foreach iterm $onward {
            $iterm disconnect
            $iterm connect $previous
        }
        return $flops
    }

    set out_net [[[block] findBTerm $scan_out_port] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::scan_out_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    return $flops
}

# First placement, to order the chains by location
step "placing for the scan order"
global_placement -density $place_density -random_seed $place_seed -skip_io

step "stitching the scan chains"
set domains [dict create]
foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} {
        dict lappend domains [clock_port [$inst findITerm CLK]] $inst
    }
}
dict for {port flops} $domains {
    puts [format "  %-12s %6d scan flops" [expr {$port eq "" ? "(no clock)" : $port}] [llength $flops]]
}
if {[dict exists $domains ""]} {
    error "scan flops whose clock leads to no port: [lrange [lmap f [dict get $domains {}] {$f getName}] 0 9]"
}

set chains_of_clock [dict create]
foreach {chain port} $scan_chains {
    dict lappend chains_of_clock $port $chain
}
set report [open $level_dir/reports/scan_chains.txt w]
puts $report "# chain clock length first last"
set chain_order [open $level_dir/scan_chains.tcl w]
puts $chain_order "# Scan chain order of $level, generated by the placement stage"
dict for {port chains} $chains_of_clock {
    if {![dict exists $domains $port]} {
        error "no scan flops on $port for chains $chains"
    }
    set flops [dict get $domains $port]
    set band [expr {[to_dbu [to_um [[[block] getCoreArea] dy]]] / (4 * [llength $chains])}]
    set ordered [serpentine $flops $band]
    set count [llength $chains]
    set total [llength $ordered]
    set start 0
    set index 0
    foreach chain $chains {
        set end [expr {($total * ($index + 1)) / $count}]
        set members [lrange $ordered $start [expr {$end - 1}]]
        set in_net [[[block] findBTerm "$scan_in_port\[$chain\]"] getNet]
        set members [stitch_chain $chain $members $in_net "$scan_out_port\[$chain\]"]
        puts $report [format "%d %s %d %s %s" $chain $port [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        puts $chain_order [list set scan_chain($chain) [list $port [lmap flop $members {$flop getName}]]]
        set start $end
        incr index
    }
}
close $report
close $chain_order
foreach {chain port} $scan_chains {
    puts [format "  chain %d on %s" $chain $port]
}
global_connect

# Timing-driven placement from the first one
step "timing-driven placement"
estimate_parasitics -placement
global_placement -timing_driven -density $place_density -random_seed $place_seed -skip_initial_place

step "legalizing"
detailed_placement
check_placement

# Stop on open constraints and loose supply pins
step "checking constraints and supplies"
set constraints_clean [check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
if {!$constraints_clean && $stop_on_open_constraints} {
    error "the constraints leave endpoints unconstrained, registers unclocked or loops open"
}
set loose {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $loose]} {
    error "supply pins on no net: [lrange $loose 0 9] ([llength $loose] in all)"
}

estimate_parasitics -placement
report_design_area
report_stage_timing placed
write_verilog $level_dir/placed.v
save_stage placed 1
