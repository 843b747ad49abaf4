#!/usr/bin/env tclsh
# Scan chain trace of a netlist

if {[llength $argv] != 3} {
    puts stderr "usage: trace_chains.tcl NETLIST CHAIN_REPORT ARGS_OUT"
    exit 2
}
lassign $argv netlist_file report_file args_file

proc fail {message} {
    puts "scan_shift: FAIL, $message"
    exit 1
}

foreach file [list $netlist_file $report_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Read the cell instances and their pin nets
puts "scan_shift: reading $netlist_file"
set channel [open $netlist_file r]
set text [read $channel]
close $channel

# Take the chain count from the scan input port
if {![regexp {input\s+\[(\d+):0\]\s+scan_in\s*;} $text -> top_bit]} {
    fail "no scan_in bus in $netlist_file"
}
set chain_count [expr {$top_bit + 1}]

set cell_of [dict create]
set pins_of [dict create]
set loads [dict create]
set drivers [dict create]
set output_pins {Y QN Q GCLK CON SN H L rd_out}
set instance_count 0
foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell name body]} {
        continue
    }
    if {$cell in {module input output wire inout assign}} {
        continue
    }
    set name [string trimleft $name \\]
    incr instance_count
    dict set cell_of $name $cell
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $body] {
        set net [string trimleft $net \\]
        dict set pins $pin $net
        if {$net eq ""} {
            continue
        }
        if {$pin in $output_pins} {
            dict lappend drivers $net [list $name $pin]
        } else {
            dict lappend loads $net [list $name $pin]
        }
    }
    dict set pins_of $name $pins
}
unset text
if {$instance_count == 0} {
    fail "no cell instances in $netlist_file"
}
puts "scan_shift: $instance_count instances"

proc buffer_kind {cell} {
    if {[regexp {^(INV|CKINV)} $cell]} {
        return inverting
    }
    if {[regexp {^(BUF|HB[0-9]|CKBUF)} $cell]} {
        return plain
    }
    return ""
}

proc is_scan_flop {cell} {
    return [regexp {^SDF} $cell]
}

# Next chain element after a net, through buffers and inverters. Returns a
# list of {kind name inversions}, kind being flop or port.
proc next_elements {start_net} {
    set found {}
    set queue [list [list $start_net 0]]
    set seen [dict create $start_net 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[regexp {^scan_out\[[0-9]+\]$} $net]} {
            lappend found [list port $net $inversions]
        }
        if {![dict exists $::loads $net]} {
            continue
        }
        foreach load [dict get $::loads $net] {
            lassign $load name pin
            set cell [dict get $::cell_of $name]
            if {$pin eq "SI" && [is_scan_flop $cell]} {
                lappend found [list flop $name $inversions]
                continue
            }
            set kind [buffer_kind $cell]
            if {$kind eq "" || $pin ne "A"} {
                continue
            }
            set output [dict get [dict get $::pins_of $name] Y]
            if {[dict exists $seen $output]} {
                continue
            }
            dict set seen $output 1
            lappend queue [list $output [expr {$inversions + ($kind eq "inverting")}]]
        }
    }
    return $found
}

# Clock port of a clock pin net, through buffers, inverters and clock gates
set clock_memo [dict create]
proc clock_source {net} {
    if {[dict exists $::clock_memo $net]} {
        return [dict get $::clock_memo $net]
    }
    set start $net
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net in {core_clk ring_clk}} {
            set result [list $net $inversions]
            dict set ::clock_memo $start $result
            return $result
        }
        if {![dict exists $::drivers $net]} {
            return [list "" 0 "net $net has no driver"]
        }
        lassign [lindex [dict get $::drivers $net] 0] name pin
        set cell [dict get $::cell_of $name]
        set pins [dict get $::pins_of $name]
        if {$pin eq "GCLK"} {
            set net [dict get $pins CLK]
        } elseif {[buffer_kind $cell] ne ""} {
            incr inversions [expr {[buffer_kind $cell] eq "inverting"}]
            set net [dict get $pins A]
        } else {
            return [list "" 0 "net $net is driven by $name ($cell)"]
        }
    }
    return [list "" 0 "no clock port within 64 cells of $start"]
}

# Read the flow's chain report
set reported [dict create]
set channel [open $report_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain clock length first last]} {
        fail "cannot parse the chain report line: $line"
    }
    set first [string map {\\[ [ \\] ]} $first]
    set last [string map {\\[ [ \\] ]} $last]
    dict set reported $chain [list $clock $length $first $last]
}
close $channel

# Trace every chain from its scan input to its scan output
set problems {}
set out [open $args_file.new w]
puts $out "+chains=$chain_count"
puts "scan_shift: chain  clock     length  inverters  parity"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set flops {}
    set inverters 0
    set clock ""
    set broken ""
    while {1} {
        set elements [next_elements $net]
        if {[llength $elements] != 1} {
            set after [expr {[llength $flops] ? "flop [llength $flops] ([lindex $flops end])" : "scan_in\[$chain\]"}]
            if {[llength $elements] == 0} {
                set broken "no scan flop or scan output follows $after"
            } else {
                set names [lmap element $elements {lindex $element 1}]
                set broken "[llength $elements] scan loads follow $after: [lrange $names 0 3]"
            }
            break
        }
        lassign [lindex $elements 0] kind name inversions
        incr inverters $inversions
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                set broken "the chain ends on $name"
            }
            break
        }
        if {$name in $flops} {
            set broken "the chain loops back to $name"
            break
        }
        lappend flops $name

        # Every flop of a chain on one clock, rising edge
        lassign [clock_source [dict get [dict get $pins_of $name] CLK]] source clock_inversions reason
        if {$source eq ""} {
            set broken "the clock of $name leads to no clock port: $reason"
            break
        }
        if {$clock_inversions % 2} {
            set broken "$name is clocked on the falling edge of $source"
            break
        }
        if {$clock eq ""} {
            set clock $source
        } elseif {$source ne $clock} {
            set broken "$name is on $source in a chain on $clock"
            break
        }
        set net [dict get [dict get $pins_of $name] QN]
    }
    if {$broken ne ""} {
        lappend problems "chain $chain: $broken"
        puts [format "scan_shift: %5d  %-8s  broken" $chain $clock]
        continue
    }

    # Each flop passes its scan input to QN inverted
    set length [llength $flops]
    set parity [expr {($length + $inverters) % 2}]
    puts [format "scan_shift: %5d  %-8s  %6d  %9d  %s" $chain $clock $length $inverters \
        [expr {$parity ? "inverting" : "true"}]]

    # Hold the trace to the flow's chain report
    if {![dict exists $reported $chain]} {
        lappend problems "chain $chain: not in the chain report"
    } else {
        lassign [dict get $reported $chain] report_clock report_length report_first report_last
        if {$report_clock ne $clock || $report_length != $length} {
            lappend problems "chain $chain: the report gives $report_length flops on $report_clock, the netlist $length on $clock"
        }
        if {$report_first ne [lindex $flops 0] || $report_last ne [lindex $flops end]} {
            lappend problems "chain $chain: the report runs from $report_first to $report_last, the netlist from [lindex $flops 0] to [lindex $flops end]"
        }
    }
    puts $out "+chain${chain}_length=$length"
    puts $out "+chain${chain}_inverted=$parity"
    puts $out "+chain${chain}_clock=$clock"
}
close $out

foreach chain [dict keys $reported] {
    if {$chain >= $chain_count} {
        lappend problems "chain $chain of the report has no scan port"
    }
}
if {[llength $problems]} {
    file delete $args_file.new
    foreach problem $problems {
        puts "scan_shift: $problem"
    }
    fail "[llength $problems] problems in the chains of $netlist_file"
}
file rename -force $args_file.new $args_file
puts "scan_shift: wrote $args_file"
