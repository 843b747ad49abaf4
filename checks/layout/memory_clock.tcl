# Clock lead of the partition's memories over the flops that feed them

source [file join [file dirname [info script]] common.tcl]

set dir [level_dir rxe_engine final.odb final.spef]
if {$dir eq ""} {
    verdict ""
}
set engine [level_settings rxe_engine]
set offset [dict get $engine memory_clock_offset]
set tolerance [dict get $engine memory_clock_tolerance]
set sdc [env_value CONSTRAINTS_DIR]/rxe_engine.func.sdc
need $sdc

# Load the slow and fast corner together, as the clock tree stage does
foreach role {slow fast} {
    set corner($role) [lindex $corners [lsearch -exact [lmap name $corners {set corner_role($name)}] $role]]
}
define_corners $corner(slow) $corner(fast)
foreach role {slow fast} {
    foreach lib $lib_files($corner($role)) {
        read_liberty -corner $corner($role) $lib
    }
}
read_db $dir/final.odb
set clock_tree_built 1
read_sdc $sdc
read_spef $dir/final.spef

# Read the early or late rising arrival of a clock pin at one corner
proc arrival {pin scene side} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        stop "cannot read the arrival of [get_full_name $pin] at $scene: [string trim $text]"
    }
    return [expr {$side eq "early" ? $early : $late}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Compare each memory's clock with the flops that drive its inputs, by
# their mean and by the earliest of them. Late arrivals count at the slow
# corner, which the tree aims, and early ones at the fast corner, where hold
# is decided.
say [format "%-52s %5s %10s %10s %10s %10s %8s" memory flops slow_mean slow_first fast_mean fast_first hold]
set memories 0
set leads {}
set holds {}
set off_aim {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    incr memories
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set clock_pins [lmap pin $inputs {expr {[sta::is_clock $pin] ? $pin : [continue]}}]
    set data_pins [lmap pin $inputs {expr {[sta::is_clock $pin] ? [continue] : $pin}}]
    if {[llength $clock_pins] != 1} {
        miss "$name has [llength $clock_pins] clock pins"
        continue
    }
    set clock_pin [lindex $clock_pins 0]
    set flops {}
    foreach start [get_fanin -to $data_pins -startpoints_only] {
        if {![get_property $start is_port] && [sta::is_clock $start]} {
            lappend flops $start
        }
    }
    if {![llength $flops]} {
        miss "no flop drives $name"
        continue
    }
    set lead [dict create]
    foreach {role side} {slow late fast early} {
        set memory_arrival [arrival $clock_pin $corner($role) $side]
        set flop_arrivals [lmap pin $flops {arrival $pin $corner($role) $side}]
        dict set lead $role mean [expr {$memory_arrival - [mean $flop_arrivals]}]
        dict set lead $role first [expr {$memory_arrival - [tcl::mathfunc::min {*}$flop_arrivals]}]
    }
    set hold inf
    foreach role {slow fast} {
        set paths [find_timing_paths -scenes $corner($role) -to $data_pins -path_delay min -sort_by_slack]
        if {[llength $paths]} {
            set hold [expr {min($hold, [get_property [lindex $paths 0] slack])}]
        }
    }
    if {$hold eq "inf"} {
        miss "no hold check reaches the inputs of $name"
        continue
    }
    set slow_lead [dict get $lead slow mean]
    lappend leads $slow_lead
    lappend holds $hold
    say [format "%-52s %5d %10.1f %10.1f %10.1f %10.1f %8.1f" $name [llength $flops] $slow_lead [dict get $lead slow first] \
        [dict get $lead fast mean] [dict get $lead fast first] $hold]
    foreach role {slow fast} {
        if {[dict get $lead $role first] >= 0} {
            miss [format "%s clock comes %.1f ps after the earliest of its flops at %s" $name [dict get $lead $role first] $corner($role)]
        }
    }
    if {$hold < 0} {
        miss [format "hold at the inputs of %s misses by %.1f ps" $name [expr {-$hold}]]
    }
    if {abs($slow_lead - $offset) > $tolerance} {
        lappend off_aim [format "%s (%.1f)" $name $slow_lead]
    }
}
if {!$memories} {
    stop "$dir/final.odb holds no memory"
}
if {[llength $off_aim]} {
    say "note: [llength $off_aim] memories lie outside the clock tree's aim of $offset +- $tolerance ps at $corner(slow): [join $off_aim {, }]"
}
set summary ""
if {[llength $leads]} {
    set summary [format "%d memories lead their flops by %.1f to %.1f ps at %s, hold slack at their inputs %.1f ps or more" \
        [llength $leads] [expr {-[tcl::mathfunc::max {*}$leads]}] [expr {-[tcl::mathfunc::min {*}$leads]}] $corner(slow) \
        [tcl::mathfunc::min {*}$holds]]
}
verdict $summary
