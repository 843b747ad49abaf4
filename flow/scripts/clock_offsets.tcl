# Partition clock offsets at one corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] partition_clock.tcl]

# Load this corner alone, as the skew check does, since the timer gives a
# pin's late arrival over every corner loaded
set corner $::env(BALANCE_CORNER)
set clock_tree_built 1
read_technology [list $corner]
read_db $::env(BALANCE_DB)
read_timing_setup
read_spef $::env(BALANCE_SPEF)
read_partition_latency

set channel [open $::env(BALANCE_OUT).part w]
foreach port [partition_clock_ports] {
    foreach entry [partition_clock_offsets $port $corner] {
        puts $channel [list $port $corner {*}$entry]
    }
}
close $channel
file rename -force $::env(BALANCE_OUT).part $::env(BALANCE_OUT)
