# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

open_stage power

step "swapping flops for scan flops"
set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
set swapped [dict create]
set kept [dict create]
set others {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![dict exists $scan_twins [$master getName]]} {
        # Clock gates are sequential too, but have no data pin
        if {[$master isSequential] && [$master getType] ne "BLOCK" && [$master findMTerm D] ne "NULL"} {
            lappend others "$name ([$master getName])"
        }
        continue
    }
    set twin_name [dict get $scan_twins [$master getName]]
    if {$twin_name eq "-" || [is_reset_synchronizer $inst]} {
        dict incr kept [$master getName]
        continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no cell $twin_name for [$master getName]"
    }

    # Rebuild the flop on the scan master with the same name and nets
    set nets [dict create]
    foreach {from to} $scan_flop_pins {
        dict set nets $to [[$inst findITerm $from] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm $scan_enable_pin] connect $scan_enable
    dict incr swapped [$twin getName]
}

if {[llength $others]} {
    error "flops with no scan twin: [lrange $others 0 19] ([llength $others] in all)"
}
dict for {master count} $swapped {
    puts [format "  %-24s %6d swapped in" $master $count]
}
dict for {master count} $kept {
    puts [format "  %-24s %6d kept out of the chains" $master $count]
}

global_connect
save_stage scan 1
