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
use_placement_estimate
bar_cells
set_dont_use $placement_dont_use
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

proc term_location {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Position along the chain order: along horizontal bands, west to east and
# back. At the top the bands are the spine's two halves, the upper one west
# to east and the lower one back, so the order passes the partitions' port
# edges in turn.
proc order_key {point} {
    lassign $point x y
    set row [expr {int($y / $::order_band)}]
    if {$::level_kind eq "top"} {
        set row [expr {$y >= $::order_middle ? 0 : 1}]
    }
    set along [expr {$row % 2 == 0 ? $x : 2 * $::order_width - $x}]
    return [expr {double($row) * 4 * $::order_width + $along}]
}

# Order flops by clock branch and place. The flops behind one clock gate, or
# on one tile of a clock net without a gate, stay together, since the skew
# between branches of the tree would otherwise cost a hold cell at each
# crossing. Groups follow each other by their centres, and the flops of a
# group by their own places.
proc branch_order {flops} {
    set tile [to_dbu $::scan_tile]
    set groups [dict create]
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        lassign [location $flop] x y
        set key [$net getName]
        if {[llength [$net getBTerms]]} {
            append key /[expr {$x / $tile}]/[expr {$y / $tile}]
        }
        dict lappend groups $key $flop
    }
    set keyed {}
    dict for {key members} $groups {
        set x 0.0
        set y 0.0
        foreach flop $members {
            lassign [location $flop] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
        }
        set count [llength $members]
        set inner [lmap flop $members {list [order_key [location $flop]] $flop}]
        lappend keyed [list [order_key [list [expr {$x / $count}] [expr {$y / $count}]]] \
            [lmap item [lsort -real -index 0 $inner] {lindex $item 1}]]
    }
    set ordered {}
    foreach item [lsort -real -index 0 $keyed] {
        lappend ordered {*}[lindex $item 1]
    }
    return $ordered
}

# Take the flops nearest to a point out of a pool, nearest last. These end
# on a partition pin or a scan port, where sign-off would read a first
# synchronizer stage as feeding more than its second stage, so they are
# never first stages.
proc take_nearest {pool_name point count} {
    upvar 1 $pool_name pool
    set keyed [lmap flop $pool {expr {[is_first_sync_stage $flop] ? [continue] : [list [distance [location $flop] $point] $flop]}}]
    set nearest [lmap item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] {lindex $item 1}]
    set pool [lmap flop $pool {expr {$flop in $nearest ? [continue] : $flop}}]
    return [lreverse $nearest]
}

# Turn a run of flops so that it ends nearest to a point
proc end_near {flops point} {
    if {[llength $flops] > 1 && [distance [location [lindex $flops 0]] $point] < [distance [location [lindex $flops end]] $point]} {
        return [lreverse $flops]
    }
    return $flops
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

# Link flops from a net, each SI from the QN of the one before, and return
# the net of the last QN
proc link_flops {previous flops} {
    foreach flop $flops {
        [$flop findITerm $::scan_data_pin] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [block] [$flop getName]_scan_q]
            [$flop findITerm QN] connect $previous
        }
    }
    return $previous
}

# Drive a scan output from a net through the scan output buffer
proc drive_scan_out {chain net out_net} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::scan_out_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
}

# Loads of a scan net on partition pins
proc partition_entries {net} {
    return [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK" ? $iterm : [continue]}
    }]
}

# The partition chains that a chain passes, in order, as {entry exit} pin
# pairs: each partition's scan input and the scan output of the same chain
proc partition_segments {scan_in_net} {
    set segments {}
    set net $scan_in_net
    while {[llength [set entries [partition_entries $net]]]} {
        if {[llength $entries] != 1} {
            error "[$net getName] drives [llength $entries] partition scan pins"
        }
        set entry [lindex $entries 0]
        regsub {^scan_in} [[$entry getMTerm] getName] scan_out exit_name
        set exit [[$entry getInst] findITerm $exit_name]
        lappend segments [list $entry $exit]
        set net [$exit getNet]
        if {$net eq "NULL" || [llength $segments] > 64} {
            error "the partition chain from [$entry getName] leads nowhere"
        }
    }
    return $segments
}

# A chain of the level's own flops: the first flop takes the scan input, and
# the last drives the scan output, whose tie cell goes
proc stitch_chain {chain flops scan_in_net scan_out_port} {
    set flops [end_off_sync_stage $chain $flops]
    set previous [link_flops $scan_in_net $flops]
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
    drive_scan_out $chain $previous $out_net
    return $flops
}

# A chain through partitions' chains. The scan input reaches only the first
# flops, which stand by its pin, and the next flops lead to the first
# partition pin, so that the long way to a far partition runs between two
# flops in a whole cycle. A flop of the level links each partition chain to
# the next, since each side of such a link keeps its budget for a flop on the
# other. After the last partition pin the flops lead back to the ones by the
# scan output pin, which end the chain.
proc stitch_through_partitions {chain segments head before links after tail scan_in_net scan_out_port} {
    foreach segment $segments {
        [lindex $segment 0] disconnect
    }
    set flops [end_off_sync_stage $chain [concat $head $before]]
    set previous [link_flops $scan_in_net $flops]
    foreach segment $segments link [concat [list {}] $links] {
        if {[llength $link]} {
            set previous [link_flops $previous $link]
            lappend flops {*}$link
        }
        lassign $segment entry exit
        $entry connect $previous
        set previous [$exit getNet]
    }

    set out_bterm [[block] findBTerm $scan_out_port]
    if {$previous ne [$out_bterm getNet]} {
        error "the last partition chain of chain $chain does not drive $scan_out_port"
    }
    set last [end_off_sync_stage $chain [concat $after $tail]]
    set previous [link_flops $previous $last]
    set out_net [odb::dbNet_create [block] scan_out_net_$chain]
    set port_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $out_net

    # The partition's output keeps the net that bore the port's name; give
    # it a name of its own, or the netlist reads it as a second driver of
    # the port
    $port_net rename scan_partition_out_$chain
    drive_scan_out $chain $previous $out_net
    return [concat $flops $last]
}

# The register that drives a net, through buffers and inverters
proc register_before {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    return [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]
}

# The cells of an output's path, from the port back to its register, through
# buffers, inverters and at most one gate, as {register gates enables}: the
# gate's other inputs are enables. Empty where the path is longer.
proc output_path {net} {
    set gates {}
    set enables {}
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return [list $inst $gates $enables]
        }
        set inputs [signal_inputs $inst]
        lappend gates $inst
        if {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
            continue
        }
        if {[llength $enables]} {
            return {}
        }
        set follow ""
        foreach term $inputs {
            if {$follow eq "" && [register_before [$term getNet]] ne ""} {
                set follow $term
            } else {
                lappend enables [$term getNet]
            }
        }
        if {$follow eq ""} {
            return {}
        }
        set net [$follow getNet]
    }
    return {}
}

# The cells of an input's path, from the port to its register, through
# buffers, inverters and at most one gate, as {register gates}. Empty where
# the path is longer or reaches no single register.
proc input_path {net} {
    set gates {}
    set gated 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set loads [lmap term [$net getITerms] {
            expr {[$term isInputSignal] && [[[$term getInst] getMaster] getType] ne "BLOCK" ? $term : [continue]}
        }]
        set registers [lmap term $loads {expr {[[[$term getInst] getMaster] isSequential] ? [$term getInst] : [continue]}}]
        if {[llength $registers] == 1} {
            return [list [lindex $registers 0] $gates]
        }
        if {[llength $loads] != 1} {
            return {}
        }
        set inst [[lindex $loads 0] getInst]
        set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]
        if {[llength $outputs] != 1} {
            return {}
        }
        if {[llength [signal_inputs $inst]] > 1} {
            if {$gated} {
                return {}
            }
            set gated 1
        }
        lappend gates $inst
        set net [[lindex $outputs 0] getNet]
    }
    return {}
}

# The cells behind an enable, back to registers and ports, at most a few
proc enable_cone {net limit} {
    set cells {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set driver [net_driver $net]
            if {$driver eq "" || [$driver getInst] in $cells} {
                continue
            }
            set inst [$driver getInst]
            lappend cells $inst
            if {[llength $cells] > $limit} {
                return {}
            }
            if {![[$inst getMaster] isSequential]} {
                lappend next {*}[lmap term [signal_inputs $inst] {$term getNet}]
            }
        }
        set nets $next
    }
    return $cells
}

# Stand the register of every listed port, with the buffers, inverters and
# the gate between it and the pin, in the rows just inside its pin, as near
# the pin as the rows allow, in every other row so that the tree's buffers
# find room between. Left to the placer, the registers stood 20 to 67 um
# from their pins (E30), and that one wire set a path of about 120 ps that
# the placement and global route estimates read up to 26% slower than
# extraction. An input register 26 um from its pin left the port's delay
# cell driving that wire alone, and the estimates read the path up to 15%
# off (E33). A gate's enable goes beside the gates that it feeds, with the
# cells behind it back to its register and ports: on the partition this is
# the core port enable, whose gate also takes core_rst_n, so its input path
# stays short too. The cells stay put through both placements and are
# legalized with the rest.
set edge_cells {}
if {[info exists edge_register_ports]} {
    step "placing the port registers by their pins"
    set groups {}
    set enable_users [dict create]
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "OUTPUT" || ![llength [lmap pattern $edge_register_ports {
                expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
            continue
        }
        set path [output_path [$bterm getNet]]
        if {![llength $path]} {
            error "$name is driven by no register through buffers, inverters and one gate"
        }
        lassign $path register gates enables
        set pin_x [lindex [term_location $bterm] 0]
        lappend groups [list $pin_x [concat $register [lreverse $gates]] $bterm]
        foreach enable $enables {
            dict lappend enable_users $enable $pin_x
        }
    }
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || ![llength [lmap pattern $edge_register_ports {
                expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
            continue
        }
        set path [input_path [$bterm getNet]]
        if {![llength $path]} {
            error "$name drives no register through buffers, inverters and one gate"
        }
        lassign $path register gates
        lappend groups [list [lindex [term_location $bterm] 0] [concat $gates $register] $bterm]
    }
    if {![llength $groups]} {
        error "no port matches $edge_register_ports"
    }
    dict for {enable users} $enable_users {
        set cone [enable_cone $enable $edge_enable_cells]
        if {![llength $cone]} {
            error "the enable [$enable getName] has more than $edge_enable_cells cells behind it"
        }
        set pin_x [expr {round([tcl::mathop::+ {*}$users] / double([llength $users]))}]
        lappend groups [list $pin_x [lreverse $cone] ""]
        puts [format "  enable %s: %s beside %d gates at x %.1f um" [$enable getName] \
            [join [lmap inst $cone {$inst getName}] ", "] [llength $users] [to_um $pin_x]]
    }

    # Rows below the inset, from the top down, every other one
    set limit [expr {[$core yMax] - [to_dbu $edge_register_inset]}]
    set bottoms [lsort -integer -decreasing -unique [lmap row [[block] getRows] {
        expr {[[$row getBBox] yMax] <= $limit ? [[$row getBBox] yMin] : [continue]}
    }]]
    set bottoms [lmap {bottom skipped} $bottoms {set bottom}]
    set cursor [dict create]
    set worst 0
    set registers 0
    foreach group [lsort -integer -index 0 $groups] {
        lassign $group pin_x cells bterm
        set width 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
        }
        set placed 0
        foreach bottom $bottoms {
            foreach row [[block] getRows] {
                set box [$row getBBox]
                if {[$box yMin] != $bottom} {
                    continue
                }
                set site [[$row getSite] getWidth]
                set x [expr {[$box xMin] + round(double($pin_x - $width / 2 - [$box xMin]) / $site) * $site}]
                set free [expr {[dict exists $cursor $row] ? [dict get $cursor $row] : [$box xMin]}]
                if {$x < $free || $x + $width > [$box xMax]} {
                    continue
                }
                foreach inst $cells {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $bottom
                    $inst setPlacementStatus FIRM
                    incr x [[$inst getMaster] getWidth]
                }
                dict set cursor $row $x
                set placed 1
                break
            }
            if {$placed} {
                break
            }
        }
        if {!$placed} {
            error "no row near its pin takes [join [lmap inst $cells {$inst getName}] {, }]"
        }
        if {$bterm ne ""} {
            set worst [expr {max($worst, [distance [location [lindex $cells 0]] [term_location $bterm]])}]
            incr registers
        }
        lappend edge_cells {*}$cells
    }
    puts [format "  %d registers of %s, each within %.1f um of its pin, %d cells in all" $registers \
        [join $edge_register_ports ", "] [to_um $worst] [llength $edge_cells]]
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

set core [[block] getCoreArea]
set order_width [$core dx]
set order_middle [expr {([$core yMin] + [$core yMax]) / 2}]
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
    set pool [dict get $domains $port]
    set order_band [expr {[$core dy] / (4 * [llength $chains])}]

    # Set aside the flops by the scan pins of the chains through partitions
    # and those that link one partition chain to the next, and take the
    # chains in the order of the partitions' first pins. A chain of the
    # level's own flops starts on the flops nearest its scan input, never on
    # a first synchronizer stage. E31's ring chain started on a first stage
    # 130 um from its pin, and that scan input path kept 3.8 ps of hold at FF.
    set keyed {}
    foreach chain $chains {
        set in_bterm [[block] findBTerm "$scan_in_port\[$chain\]"]
        set out_bterm [[block] findBTerm "$scan_out_port\[$chain\]"]
        set segments($chain) [partition_segments [$in_bterm getNet]]
        set head($chain) {}
        set tail($chain) {}
        set links($chain) {}
        if {![llength $segments($chain)]} {
            set head($chain) [lreverse [take_nearest pool [term_location $in_bterm] $scan_end_flops]]
            lappend keyed [list $chain $chain]
            continue
        }
        set head($chain) [lreverse [take_nearest pool [term_location $in_bterm] $scan_end_flops]]
        set tail($chain) [take_nearest pool [term_location $out_bterm] $scan_end_flops]
        foreach from [lrange $segments($chain) 0 end-1] to [lrange $segments($chain) 1 end] {
            lassign [term_location [lindex $from 1]] x1 y1
            lassign [term_location [lindex $to 0]] x2 y2
            lappend links($chain) [take_nearest pool [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] 1]
        }
        set entry_point($chain) [term_location [lindex $segments($chain) 0 0]]
        set exit_point($chain) [term_location [lindex $segments($chain) end 1]]
        lappend keyed [list [order_key $entry_point($chain)] $chain]
    }
    set ordered_chains [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]

    set ordered [branch_order $pool]
    set count [llength $chains]
    set total [llength $ordered]
    set start 0
    set index 0
    foreach chain $ordered_chains {
        set end [expr {($total * ($index + 1)) / $count}]
        set members [lrange $ordered $start [expr {$end - 1}]]
        set in_net [[[block] findBTerm "$scan_in_port\[$chain\]"] getNet]
        set out_port "$scan_out_port\[$chain\]"
        if {[llength $segments($chain)]} {
            set half [expr {[llength $members] / 2}]
            set before [end_near [lrange $members 0 [expr {$half - 1}]] $entry_point($chain)]
            set after [lreverse [end_near [lreverse [lrange $members $half end]] $exit_point($chain)]]
            set members [stitch_through_partitions $chain $segments($chain) $head($chain) $before $links($chain) \
                $after $tail($chain) $in_net $out_port]
        } else {
            set members [stitch_chain $chain [concat $head($chain) $members] $in_net $out_port]
        }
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
# ports have no input delay by design. Their loads, the first stages of the
# reset synchronizers here and the reset pins of the partitions at the top,
# see only that unclocked arrival, which check_setup counts as unconstrained;
# the bound from the reset port is their only check.
set accepted {}
set faults {}
foreach entry $open_items {
    lassign $entry heading item
    set paths {}
    if {[string match "*missing set_input_delay*" $heading] && [llength [get_ports -quiet $item]]} {
        set paths [find_timing_paths -from [get_ports $item] -path_delay max -sort_by_slack]
    } elseif {[string match "*unconstrained endpoints*" $heading] && [llength [get_pins -quiet $item]]} {
        set pin [get_pins $item]
        set paths [find_timing_paths -from [get_ports $reset_ports] -to $pin -path_delay max -sort_by_slack]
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

# Registers that a net drives, through buffers and inverters that the
# placement may have put on it
proc registers_behind {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [$master getType] eq "BLOCK"} {
                    continue
                }
                if {[$master isSequential]} {
                    lappend found $inst
                    continue
                }
                set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
                set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
                if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                    lappend next [[lindex $outputs 0] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# Stand the flops that a reset pin drives, the first stages of its
# synchronizers, just inside the pin, so that the reset bound from the pin is
# left to the level above. They stay put through the timing-driven placement
# and are legalized with the rest.
step "placing the reset synchronizers by their pins"
set core [[block] getCoreArea]
set inset [to_dbu $reset_synchronizer_inset]
set reset_synchronizers {}
foreach port $reset_ports {
    set bterm [[block] findBTerm $port]
    lassign [term_location $bterm] x y
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set moved {}
    foreach inst [registers_behind [$bterm getNet]] {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus FIRM
        lappend moved $inst
    }
    if {![llength $moved]} {
        error "$port drives no register to stand by its pin"
    }
    puts [format "  %s: %s at (%.1f, %.1f) um" $port [join [lmap inst $moved {$inst getName}] ", "] [to_um $x] [to_um $y]]
    lappend reset_synchronizers {*}$moved
}

# Timing-driven placement from the first one
step "timing-driven placement"
estimate_parasitics -placement
global_placement -timing_driven -density $place_density -random_seed $place_seed -skip_initial_place
foreach inst [concat $reset_synchronizers $edge_cells] {
    $inst setPlacementStatus PLACED
}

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
