# Partition clock distribution of the top

# Clock pins of the partitions, as {instance pin x y} with the pin's centre
# in microns, for one clock port of the partition
proc partition_clock_pins {port} {
    set pins {}
    foreach inst [insts_matching * BLOCK] {
        if {[[$inst getMaster] getName] ne $::partition_master} {
            continue
        }
        set iterm [$inst findITerm $port]
        lassign [centre [$iterm getBBox]] x y
        lappend pins [list [$inst getName] $port [to_um $x] [to_um $y]]
    }
    return [lsort -dictionary -index 0 $pins]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean late clock arrival at the top's own registers, memories and clock
# gates left out
proc register_clock_mean {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [mean $arrivals]
}

# Offset of each partition's mean register clock from the top's mean, as
# {instance arrival offset} for one clock port, from the pin's arrival and the
# partition view's mean latency at the corner
proc partition_clock_offsets {port corner} {
    set clock [lindex [lmap clock [all_clocks] {
        expr {[get_name [get_property $clock sources]] eq $port ? $clock : [continue]}
    }] 0]
    set top [register_clock_mean $clock]
    set offsets {}
    foreach pin [partition_clock_pins $port] {
        set name [lindex $pin 0]
        set arrival [get_property [get_pins $name/$port] arrival_max_rise]
        lappend offsets [list $name $arrival [expr {$arrival + $::partition_clock_latency($port,$corner) - $top}]]
    }
    return $offsets
}

proc read_partition_latency {} {
    foreach file [env_list BLOCK_CLOCKS] {
        uplevel #0 [list source $file]
    }
    if {![array exists ::partition_clock_latency]} {
        error "the partition views give no mean clock latency"
    }
}

proc partition_clock_ports {} {
    return [lsort -unique [lmap key [array names ::partition_clock_latency] {lindex [split $key ,] 0}]]
}

# Buffers of the distribution are named after the port, so that later
# stages find them by query
proc partition_tree_cells {port} {
    return [lsort [lmap inst [[block] getInsts] {
        expr {[string match ${port}_tree_* [$inst getName]] ? $inst : [continue]}
    }]]
}

proc new_clock_buffer {name master x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    return $net
}

proc report_partition_offsets {stage corner} {
    foreach port [partition_clock_ports] {
        foreach entry [partition_clock_offsets $port $corner] {
            lassign $entry name arrival offset
            puts [format "  %s/%s %s at %s: pin %.1f ps, registers %+.1f ps from the top's" \
                $name $port $stage $corner $arrival $offset]
        }
    }
}
