# Clock tree and timing repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] partition_clock.tcl]

open_stage placed $timing_corners
use_placement_estimate
bar_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layer_range

proc instance_name {pin} {
    return [get_full_name [get_cells -of_objects $pin]]
}

proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Put one buffer at every port, since a reset-gated handshake output or a
# reset input would otherwise meet logic directly, and hold the port nets so
# that later repairs hang no load beside the buffer
step "buffering the ports and repairing slew, load and fanout"
buffer_ports
set port_nets {}
foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1 || ![get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} {
        insert_buffer -buffer_cell $port_buffer_cell -net $net \
            -buffer_name [get_name $port]_buffer -net_name [get_name $port]_buffered
        puts "  [get_name $port] buffered after [llength $loads] loads"
    }
    lappend port_nets $net
}
foreach port [all_outputs] {
    lappend port_nets [get_nets -of_objects $port]
}
set_dont_touch $port_nets
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# Take the memories' clock pins off the clock nets, so that the tree is built
# for the registers alone
step "taking the memories off the clock"
set memory_clocks {}
foreach memory [insts_matching *] {
    if {[[$memory getMaster] getName] ni $macros} {
        continue
    }
    set name [$memory getName]
    set pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set clock_pins [lmap pin $pins {expr {[sta::is_clock $pin] ? $pin : [continue]}}]
    if {[llength $clock_pins] != 1} {
        error "memory $name has [llength $clock_pins] clock pins"
    }
    set iterm [$memory findITerm [get_property [lindex $clock_pins 0] lib_pin_name]]
    lappend memory_clocks [list $name [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "  [llength $memory_clocks] memory clock pins taken off"

# Take the partitions' clock pins off too, since each clock gets a
# distribution of its own. The tree builder balances each pin against the
# partition's last register on the placement estimate, which drifted by up
# to 39 ps from extraction (T26).
set partition_clocks {}
if {$level_kind eq "top"} {
    step "taking the partitions off the clock"
    read_partition_latency
    foreach port [partition_clock_ports] {
        if {$port ni $partition_tree_ports} {
            error "partition clock $port has no distribution of its own: add it to partition_tree_ports"
        }
    }
    foreach port $partition_tree_ports {
        foreach pin [partition_clock_pins $port] {
            set iterm [[[block] findInst [lindex $pin 0]] findITerm $port]
            lappend partition_clocks [list [lindex $pin 0] $port [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
    puts "  [llength $partition_clocks] partition clock pins taken off"
}

step "building the clock trees"
set clock_cells [concat {*}[read_cell_list clock_tree]]
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell {*}$cts_tool_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# The port net that a clock net is reached from through buffers and
# inverters alone, or NULL behind a clock gate
proc clock_root {net} {
    if {[dict exists $::clock_roots $net]} {
        return [dict get $::clock_roots $net]
    }
    set root NULL
    if {[llength [$net getBTerms]]} {
        set root $net
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set input [$inst findITerm A]
            if {[[$inst getMaster] getName] in $::clock_cells && $input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
            }
        }
    }
    dict set ::clock_roots $net $root
    return $root
}
set clock_roots [dict create]

proc distance {x1 y1 x2 y2} {
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Free-running nets of the tree under each clock port, as {net arrival
# points}, with the late arrival at the driver and the places of the driver
# and the loads
proc tree_taps {} {
    set taps [dict create]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $::clock_cells || [string match *_tree_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set root [clock_root $net]
        if {$root eq "NULL"} {
            continue
        }
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [centre [[$iterm getInst] getBBox]]
        }
        set arrival [late_arrival [get_pins [$inst getName]/Y]]
        dict lappend taps [$root getName] [list $net $arrival $points]
    }
    return $taps
}

# Drive a pin from a net through clock buffers at the given places. A net
# must not share its instance's name, or a SPEF node of the net reads as a
# pin of the instance.
proc build_chain {iterm net points {master ""} {prefix memory_clock}} {
    if {$master eq ""} {
        set master $::memory_clock_cell
    }
    set cells {}
    foreach point $points {
        set cell [new_clock_buffer ${prefix}_[incr ::memory_clock_count] $master {*}$point]
        set output [new_clock_net [$cell getName]_net]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        set net $output
        lappend cells $cell
    }
    $iterm connect $net
    return $cells
}

proc remove_chain {iterm cells} {
    $iterm disconnect
    foreach cell $cells {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
}
set memory_clock_count 0

# Hang a memory's clock pin on the free-running tree, so that its clock
# comes memory_clock_offset from the mean clock of the flops feeding it at
# the slow corner. A chain of clock buffers runs evenly spaced from the
# nearest point of a tree net to the pin. The nearest nets that are early
# enough for the chain are tried with the fewest buffers that span the way,
# and the chain that comes closest to the aim is kept.
proc hang_memory_clock {name pin_name clock_net taps} {
    set memory [[block] findInst $name]
    set iterm [$memory findITerm $pin_name]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_port] || ![sta::is_clock $start]} {
            continue
        }
        lappend launch $start
    }
    if {![llength $launch]} {
        error "no register drives memory $name"
    }
    set target [expr {[mean [lmap pin $launch {late_arrival $pin}]] + $::memory_clock_offset}]

    # Stand the last buffer just outside the halo in front of the pin
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set box [$memory getBBox]
    set clearance [to_dbu [expr {$::macro_halo + 1.0}]]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set end_x [expr {[$box xMin] - $clearance}]
    } else {
        set end_x [expr {[$box xMax] + $clearance}]
    }

    set candidates {}
    set nearest {}
    foreach tap [dict get $taps $clock_net] {
        lassign $tap net arrival points
        set gap inf
        foreach point $points {
            lassign $point x y
            set length [to_um [distance $end_x $pin_y $x $y]]
            if {$length < $gap} {
                set gap $length
                set start [list $x $y]
            }
        }
        set count [expr {max(1, int(ceil($gap / $::memory_clock_spacing)))}]
        set estimate [expr {$arrival + $count * $::memory_clock_cell_delay}]
        if {$estimate <= $target + $::memory_clock_tolerance} {
            lappend candidates [list $gap $net $count {*}$start]
        }
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$::memory_clock_tries - 1}]]

    set pin [get_pins $name/$pin_name]
    set best {}
    foreach candidate $candidates {
        lassign $candidate gap net count x y
        set points {}
        for {set index 0} {$index < $count} {incr index} {
            set share [expr {$count == 1 ? 1.0 : double($index) / ($count - 1)}]
            lappend points [list [to_um [expr {$x + ($end_x - $x) * $share}]] [to_um [expr {$y + ($pin_y - $y) * $share}]]]
        }
        set cells [build_chain $iterm $net $points]
        estimate_parasitics -placement
        set arrival [late_arrival $pin]
        remove_chain $iterm $cells
        puts [format "    %s, %.1f um off, %d buffers: clock %.1f for %.1f" [$net getName] $gap $count $arrival $target]
        if {![llength $best] || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
            set best [list $arrival $net $gap $points]
        }
        if {abs($arrival - $target) <= $::memory_clock_tolerance} {
            break
        }
    }
    if {![llength $best]} {
        error "memory $name: no tap of $clock_net is early enough for $target"
    }

    lassign $best arrival net gap points
    set cells [build_chain $iterm $net $points]
    set_dont_touch [lmap cell $cells {$cell getName}]
    estimate_parasitics -placement
    set early [expr {[get_property $pin arrival_min_rise] - [mean [lmap pin $launch {get_property $pin arrival_min_rise}]]}]
    return [list $name [$net getName] [llength $launch] [llength $cells] $target $arrival $early]
}

# Drive a child's input from a net over repeaters spaced evenly on the way
proc drive_child {port net x y child} {
    lassign $child child_x child_y child_inst
    set length [distance $x $y $child_x $child_y]
    set repeaters [expr {max(0, int(ceil($length / $::partition_tree_spacing)) - 1)}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set share [expr {double($index) / ($repeaters + 1)}]
        set repeater [new_clock_buffer ${port}_tree_repeater_[incr ::partition_tree_count] $::partition_tree_cell \
            [expr {$x + ($child_x - $x) * $share}] [expr {$y + ($child_y - $y) * $share}]]
        [$repeater findITerm A] connect $net
        set net [new_clock_net [$repeater getName]_net]
        [$repeater findITerm Y] connect $net
    }
    [$child_inst findITerm A] connect $net
}

# Join two subtrees under a buffer halfway between them
proc join_subtrees {port first second} {
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
    set y [expr {([lindex $first 1] + [lindex $second 1]) / 2.0}]
    set node [new_clock_buffer ${port}_tree_node_[incr ::partition_tree_count] $::partition_tree_cell $x $y]
    set net [new_clock_net [$node getName]_net]
    [$node findITerm Y] connect $net
    foreach child [list $first $second] {
        drive_child $port $net $x $y $child
    }
    return [list $x $y $node]
}

# Build the distribution of one clock port: a driver of the cell that the
# partition's constraints assume stands beside every pin, on the side that
# faces the spine, and drivers are joined in pairs, first across the spine
# and then along it. The partitions stand in equally spaced columns, so every
# pin's path has the same cells and the same wire length.
proc build_partition_tree {port} {
    set subtrees {}
    foreach pin [partition_clock_pins $port] {
        lassign $pin name pin_name x y
        set box [[[block] findInst $name] getBBox]
        set gap [expr {$::partition_halo + $::partition_driver_gap}]
        if {abs($y - [to_um [$box yMax]]) < abs($y - [to_um [$box yMin]])} {
            set driver_y [expr {$y + $gap}]
        } else {
            set driver_y [expr {$y - $gap - [to_um [[[ord::get_db] findMaster $::partition_clock_cell] getHeight]]}]
        }
        set driver [new_clock_buffer ${port}_tree_driver_$name $::partition_clock_cell $x $driver_y]
        set net [new_clock_net ${port}_tree_${name}_pin]
        [$driver findITerm Y] connect $net
        [[[block] findInst $name] findITerm $pin_name] connect $net
        lappend subtrees [list $x $driver_y $driver]
    }
    while {[llength $subtrees] > 1} {
        set subtrees [lsort -real -index 0 [lsort -real -index 1 $subtrees]]
        set joined {}
        foreach {first second} $subtrees {
            lappend joined [expr {$second eq "" ? $first : [join_subtrees $port $first $second]}]
        }
        set subtrees $joined
    }
    return [lindex $subtrees 0]
}

# Path length and cells from the root to each pin, which must match
proc report_partition_tree {port root} {
    set lengths {}
    foreach pin [partition_clock_pins $port] {
        set name [lindex $pin 0]
        set iterm [[[block] findInst $name] findITerm $port]
        set cells 0
        set length 0.0
        while {1} {
            set net [$iterm getNet]
            set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            if {$driver eq ""} {
                break
            }
            lassign [centre [[$iterm getInst] getBBox]] x1 y1
            lassign [centre [[$driver getInst] getBBox]] x2 y2
            set length [expr {$length + [to_um [distance $x1 $y1 $x2 $y2]]}]
            incr cells
            if {[$driver getInst] eq [lindex $root 2]} {
                break
            }
            set iterm [[$driver getInst] findITerm A]
        }
        lappend lengths $length
        puts [format "  %s/%s: %d cells, %.1f um from the root" $name $port $cells $length]
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $::partition_tree_mismatch} {
        error [format "the %s paths to the partitions differ by %.1f um" $port $spread]
    }
}

# Mean offset of the partitions' registers from the top's at the slow corner
proc mean_partition_offset {port slow} {
    return [mean [lmap entry [partition_clock_offsets $port $slow] {lindex $entry 2}]]
}

# Feed the root from the register tree's first net over buffers spaced at
# most the repeater spacing apart, and hang the register tree on a chain
# that runs back along the feed's points from the feed's end, so that both
# share the feed. The register tree then waits behind buffers at its root
# until the partitions' mean register clock lands at or before the aim, and
# the partitions are left early, since the balance stage after routing can
# add delay but not take it away. The chain back gives the register tree's
# path wire as well as cells: on T41, whose ring register tree waited
# behind 17 buffers alone, the partitions' ring clock read 25 ps later
# against the top's at FF than at SS. The wider rule goes on each net
# before the offset is read, since it speeds the ring clock's 830 um of
# feed and tree by some 29 ps in the estimate.
proc feed_partition_tree {port root taps clock_net slow} {
    lassign $root root_x root_y root_inst
    set first [lindex [lsort -real -index 1 [dict get $taps $clock_net]] 0]
    lassign $first net arrival points
    set first_net $net
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    lassign [lmap value [centre [[$driver getInst] getBBox]] {to_um $value}] x y
    set count [expr {max(1, int(ceil([distance $x $y $root_x $root_y] / $::partition_tree_spacing)))}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / ($count + 1)}]
        lappend points [list [expr {$x + ($root_x - $x) * $share}] [expr {$y + ($root_y - $y) * $share}]]
    }
    set feed [build_chain [$root_inst findITerm A] $net $points $::partition_tree_cell ${port}_tree_feed]

    # Move the register tree to the end of the chain back
    set loads [lmap iterm [$net getITerms] {
        expr {![$iterm isOutputSignal] && [$iterm getInst] ne [lindex $feed 0] ? $iterm : [continue]}
    }]
    set net [[[lindex $feed end] findITerm Y] getNet]
    set index 0
    foreach point [lreverse $points] {
        set cell [new_clock_buffer ${port}_tree_return_[incr index] $::partition_tree_cell {*}$point]
        [$cell findITerm A] connect $net
        set net [new_clock_net [$cell getName]_net]
        [$cell findITerm Y] connect $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    assign_partition_tree_rule $port
    estimate_parasitics -placement
    set offset [mean_partition_offset $port $slow]
    puts [format "  %s: fed from %s over %d buffers and back, partitions %+.1f ps from the top's registers" \
        $port [$first_net getName] $count $offset]

    set pads 0
    while {$offset > $::partition_clock_aim && $pads < $::partition_tree_max_pads} {
        set pad [new_clock_buffer ${port}_tree_pad_[incr pads] $::partition_tree_cell $x $y]
        set padded [new_clock_net [$pad getName]_net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $padded
            }
        }
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $padded
        set net $padded
        assign_ndr -ndr $::partition_tree_rule -net [$net getName]
        estimate_parasitics -placement
        set offset [mean_partition_offset $port $slow]
        puts [format "  %s: register tree behind %d buffers, partitions %+.1f ps from the top's registers" \
            $port $pads $offset]
    }
    if {$offset > $::partition_clock_aim} {
        error [format "%s: the partitions stay %.1f ps late after %d buffers at the register tree's root" \
            $port $offset $pads]
    }
}

# Route the distribution's nets with a wider rule, all but those into the
# pins, whose shapes take only a wire of the layer's own width
proc assign_partition_tree_rule {port} {
    foreach inst [partition_tree_cells $port] {
        set net [[$inst findITerm Y] getNet]
        if {![string match *_pin [$net getName]]} {
            assign_ndr -ndr $::partition_tree_rule -net [$net getName]
        }
    }
}

if {$level_kind eq "top"} {
    step "building the partitions' clock distribution"
    set slow [lindex $corners [lsearch -exact [lmap name $corners {set corner_role($name)}] slow]]
    estimate_parasitics -placement
    set taps [tree_taps]
    set partition_tree_count 0
    create_ndr -name $partition_tree_rule -width *2 -spacing *2
    foreach port $partition_tree_ports {
        set root [build_partition_tree $port]
        report_partition_tree $port $root
        set clock_net [lindex [lsearch -index 1 -inline -exact $partition_clocks $port] 2]
        feed_partition_tree $port $root $taps $clock_net $slow
        set_dont_touch [lmap inst [partition_tree_cells $port] {$inst getName}]
    }

    detailed_placement
    estimate_parasitics -placement
    report_partition_offsets tree $slow
}

step "hanging the memory clocks on the register tree"
set taps [tree_taps]
foreach memory $memory_clocks {
    lassign $memory name pin_name net_name
    set result [hang_memory_clock $name $pin_name $net_name $taps]
    lassign $result name tap flops cells target arrival early
    puts [format "  %s: %d flops, %d buffers from %s, clock %.1f for %.1f, %.1f from the flops at the fast corner" \
        $name $flops $cells $tap $arrival $target $early]
    if {abs($arrival - $target) > $memory_clock_tolerance} {
        puts [format "  %s: clock %.1f off its aim" $name [expr {$arrival - $target}]]
    }
}
detailed_placement

# Time the ports from the mean clock arrival of the built tree
step "reading the constraints against the tree"
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers on port paths against the mean arrival of their clock
proc report_port_registers {} {
    set report [open $::level_dir/reports/port_registers.txt w]
    puts $report "# clock port_registers mean_ps worst_offset_ps worst_register"
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set all [all_registers -clock $clock -edge_triggered -clock_pins]
        set all [lmap pin $all {expr {[get_property [get_cells -of_objects $pin] is_macro] ? [continue] : $pin}}]
        if {![llength $all]} {
            continue
        }
        set mean [mean [lmap pin $all {late_arrival $pin}]]
        set ports {}
        set inputs [lmap port [all_inputs -no_clocks] {expr {[get_name $port] in $::unclocked_ports ? [continue] : $port}}]
        set outputs [lmap port [all_outputs] {expr {[get_name $port] in $::unclocked_ports ? [continue] : $port}}]
        foreach pin [get_fanout -from $inputs -endpoints_only] {
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            if {[get_property $inst is_macro]} {
                continue
            }
            foreach clock_pin [get_pins -of_objects $inst -filter "direction == input"] {
                if {[lsearch -exact $all $clock_pin] >= 0} {
                    lappend ports $clock_pin
                }
            }
        }
        foreach pin [get_fanin -to $outputs -startpoints_only] {
            if {[lsearch -exact $all $pin] >= 0} {
                lappend ports $pin
            }
        }
        set ports [lsort -unique $ports]
        set worst 0.0
        set worst_pin ""
        foreach pin $ports {
            set offset [expr {[late_arrival $pin] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin [instance_name $pin]
            }
        }
        puts $report [format "%s %d %.1f %.1f %s" $clock_name [llength $ports] $mean $worst $worst_pin]
        puts [format "  %-6s %5d port registers, mean clock %.1f, worst offset %.1f (%s)" \
            $clock_name [llength $ports] $mean $worst $worst_pin]
    }
    close $report
}
report_port_registers

step "repairing setup"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cts_setup_margin

# Repair hold at both corners with the hold cells freed
step "repairing hold"
unset_dont_use [hold_cells]
repair_timing -hold -hold_margin $hold_margin
bar_cells
report_hold_cells cts
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_port_registers
report_design_area
report_corner_timing cts
save_stage cts 1
