# Register clock arrival for the hand-off constraints

source [file join [file dirname [info script]] common.tcl]

# Load one corner with the mode's own constraints, port drivers included,
# because the clock port's driver is part of the arrival that sign-off counts
set corner $::env(VIEW_CORNER)
set mode $::env(MODE)
set out $::env(OUT)
read_technology [list $corner]
read_db $level_dir/final.odb
read_timing_setup
read_spef $level_dir/final.spef
set_propagated_clock [all_clocks]

# Average the early and the late arrival over the registers of each clock,
# leaving out the memories, partitions and clock gates, which are no sinks
# of the tree
step "measuring the register clock arrival at $corner"
set lines [list "# Mean register clock arrival of $level at $corner in $mode mode, in ps,\
    written by flow/scripts/handoff_clocks.tcl from the final database; do not edit"]
foreach clock [all_clocks] {
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_name $lib_cell] in $macros || [get_property $cell is_macro] || [get_property $lib_cell is_clock_gate]} {
            continue
        }
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "no register takes the clock [get_name $clock]"
    }
    set name [get_name $clock]
    set port [get_name [get_property $clock sources]]
    set early [expr {$early / $count}]
    set late [expr {$late / $count}]
    lappend lines [format "set register_clock(%s) {port %s registers %d early %.1f late %.1f}" $name $port $count $early $late]
    puts [format "  %s (%s): %d registers, mean arrival %.1f ps early and %.1f ps late" $name $port $count $early $late]
}
set channel [open $out w]
puts $channel [join $lines \n]
close $channel
