#!/usr/bin/env tclsh
# Netlist copy with one scan connection cut

if {[llength $argv] != 4} {
    puts stderr "usage: cut_chain.tcl NETLIST CHAIN_REPORT CHAIN OUT"
    exit 2
}
lassign $argv netlist_file report_file cut_chain out_file

# Find the last flop of the chain in the flow's report
set last ""
set channel [open $report_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+)\s+\S+\s+(\d+)\s+\S+\s+(\S+)\s*$} $line -> chain length name] && $chain == $cut_chain} {
        set last [string map {\\[ [ \\] ]} $name]
    }
}
close $channel
if {$last eq ""} {
    puts "cut_chain: chain $cut_chain is not in $report_file"
    exit 1
}

# Open the scan input of that flop, between the last two flops of the chain
set channel [open $netlist_file r]
set text [read $channel]
close $channel
set start [string first "\\$last " $text]
set end [string first ";" $text $start]
if {$start < 0 || $end < 0} {
    puts "cut_chain: no instance $last in $netlist_file"
    exit 1
}
set statement [string range $text $start $end]
if {[regsub {\.SI\([^)]*\)} $statement {.SI()} cut] != 1} {
    puts "cut_chain: $last has no SI pin"
    exit 1
}
set channel [open $out_file w]
puts -nonewline $channel [string replace $text $start $end $cut]
close $channel
puts "cut_chain: opened SI of $last, the last flop of chain $cut_chain, in $out_file"
