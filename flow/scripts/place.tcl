# Placement and scan stitching

source [file join [file dirname [info script]] common.tcl]

# First fault of a list, and how many follow
proc first_of {faults} {
    set more [expr {[llength $faults] - 1}]
    return "[lindex $faults 0][expr {$more ? ", and $more more" : ""}]"
}

# Open the scan stage, keeping what reading the constraints prints
read_technology
read_db $level_dir/scan.odb
tee -variable constraint_messages read_timing_setup
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layer_range

# Stop on a constraint that matches nothing or does nothing. The timer only
# warns when a name matches no object, and then drops or shortens the
# command, so every warning of the read counts as a fault.
step "checking the constraints as read"
set constraint_warnings [lsearch -all -inline -regexp [split $constraint_messages \n] {^\[?(WARNING|ERROR|Warning|Error)}]
if {[llength $constraint_warnings]} {
    puts [join $constraint_warnings \n]
    error "a constraint of $::env(SDC) matches nothing or does nothing: [first_of $constraint_warnings]"
}
puts "  $::env(SDC) read without warnings"

# Stop on a macro that is not fixed, lies off the manufacturing grid or
# outside the core, or overlaps another
step "checking the macros"
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [[block] getCoreArea]
set macros [lmap inst [[block] getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]
set macro_faults {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$macro isFixed]} {
        lappend macro_faults "$name is [$macro getPlacementStatus], not fixed"
    }
    if {[llength [lmap value $corners {expr {$value % $grid ? $value : [continue]}}]]} {
        lappend macro_faults [format "%s at (%.3f, %.3f) um is off the %.3f um manufacturing grid" \
            $name [to_um [$box xMin]] [to_um [$box yMin]] [to_um $grid]]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults [format "%s (%.3f %.3f %.3f %.3f) um reaches outside the core" \
            $name {*}[lmap value $corners {to_um $value}]]
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_faults "[$first getName] overlaps [$second getName]"
        }
    }
}
if {[llength $macro_faults]} {
    puts [join [lmap fault $macro_faults {string cat "  " $fault}] \n]
    error "illegal macro: [first_of $macro_faults]"
}
puts "  [llength $macros] macros fixed, on the grid, inside the core and apart"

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

# Move a first synchronizer stage off the end of a chain
proc end_off_sync_stage {chain flops} {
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
    return $flops
}

# Hook a chain of flops behind a partition's chain, from the net that drives
# the scan output, west to east reversed, so that the chain ends on a flop
# near the output pin on the west edge and no long wire meets the port's
# budget.
proc stitch_after_partition {chain flops scan_out_port} {
    set out_bterm [[block] findBTerm $scan_out_port]
    set previous [$out_bterm getNet]
    set keyed [lmap flop $flops {list [lindex [location $flop] 0] $flop}]
    set flops [lmap item [lsort -integer -decreasing -index 0 $keyed] {lindex $item 1}]
    set flops [end_off_sync_stage $chain $flops]
    foreach flop $flops {
        [$flop findITerm $::scan_data_pin] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [block] [$flop getName]_scan_q]
            [$flop findITerm QN] connect $previous
        }
    }
    set out_net [odb::dbNet_create [block] scan_out_net_$chain]
    $out_bterm disconnect
    $out_bterm connect $out_net
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::scan_out_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    return $flops
}

# Hook a chain of flops behind a scan input; the last flop drives the scan
# output, whose tie cell goes. Where the input drives a partition's chain,
# the flops follow that chain instead.
proc stitch_chain {chain flops scan_in_net scan_out_port} {
    set flops [end_off_sync_stage $chain $flops]

    set onward [lmap iterm [$scan_in_net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $onward]} {
        return [stitch_after_partition $chain $flops $scan_out_port]
    }
    set previous $scan_in_net
    foreach flop $flops {
        [$flop findITerm $::scan_data_pin] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [block] [$flop getName]_scan_q]
            [$flop findITerm QN] connect $previous
        }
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

# Stop on an unconstrained endpoint, an input without a delay, an unclocked
# register or a loop, now that the chains end at their ports
step "checking for open constraints"
tee -variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks
}
set open_items {}
set heading ""
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        continue
    }
    if {[regexp {^\s+(\S.*)$} $line -> item]} {
        lappend open_items [list $heading $item]
    }
}
if {[string trim $setup_text] ne "" && ![llength $open_items]} {
    error "check_setup reported what this stage can't read: [lindex [split [string trim $setup_text] \n] 0]"
}

# Accept two kinds of item that a set_max_delay bounds. Asynchronous reset
# ports have no input delay by design. At the top, the partition's
# placeholder timing model gives its reset pins a setup check to its clock,
# which check_setup counts only for clocked arrivals, so these pins wait for
# the routed partition's own views; until then the bound from the reset port
# is their only check.
set partition_masters [expr {[info exists partition_master] ? [list $partition_master] : {}}]
set accepted {}
set faults {}
foreach entry $open_items {
    lassign $entry heading item
    set paths {}
    if {[string match "*missing set_input_delay*" $heading] && [llength [get_ports -quiet $item]]} {
        set paths [find_timing_paths -from [get_ports $item] -path_delay max -sort_by_slack]
    } elseif {[string match "*unconstrained endpoints*" $heading] && [llength [get_pins -quiet $item]]} {
        set pin [get_pins $item]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $partition_masters} {
            set paths [find_timing_paths -to $pin -path_delay max -sort_by_slack]
        }
    }
    if {[llength $paths]} {
        set path [lindex $paths 0]
        lappend accepted [format "%s, bounded from %s with %.1f ps of slack" $item \
            [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    } else {
        lappend faults "$item ([string trimright $heading .])"
    }
}
set out [open $level_dir/reports/placed.constraints.txt w]
puts $out $setup_text
puts $out [join [lmap item $accepted {string cat "accepted " $item}] \n]
close $out
foreach item $accepted {
    puts "  accepted $item"
}
foreach item $faults {
    puts "  open $item"
}
if {[llength $faults]} {
    error "open constraint: [first_of $faults] ($level_dir/reports/placed.constraints.txt)"
}
puts "  no open constraints, [llength $accepted] items bounded by a set_max_delay"

# Timing-driven placement from the first one
step "timing-driven placement"
estimate_parasitics -placement
global_placement -timing_driven -density $place_density -random_seed $place_seed -skip_initial_place

# Buffer long nets and mend slew and load, such as the scan inputs and
# resets that cross the top to the far partitions
step "repairing slew, load and long wires"
estimate_parasitics -placement
repair_design

step "legalizing"
detailed_placement
check_placement

# Stop on a supply pin off a net of its kind, and on a supply net in pieces
step "checking the supplies"
set supply_faults {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        } elseif {[$net getSigType] ne $kind} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}
if {[llength $supply_faults]} {
    puts [join [lmap fault [lrange $supply_faults 0 19] {string cat "  " $fault}] \n]
    error "unconnected supply: [first_of $supply_faults]"
}
foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set grid_text ""
    set report $level_dir/reports/placed.$name.grid.rpt
    if {[catch {tee -variable grid_text [list check_power_grid -net $name -error_file $report]} message]} {
        set cut [lsearch -all -inline -regexp [split $grid_text \n] {(?i)unconnected instance|cut off}]
        error "unconnected supply: net $name is in pieces, [lindex [concat $cut [list $message]] 0] ($report)"
    }
}
puts "  every supply pin on a net of its kind, every supply net in one piece"

estimate_parasitics -placement
report_design_area
report_stage_timing placed
write_verilog $level_dir/placed.v
save_stage placed 1
