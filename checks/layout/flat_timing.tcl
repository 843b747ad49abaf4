# Timing of the top in one mode at one corner, flat or on the partition views

source [file join [file dirname [info script]] common.tcl]

set mode [env_value MODE]
set corner [env_value CORNER]
set view [env_value VIEW]
set out [env_value OUT]
set sdc [env_value CONSTRAINTS_DIR]/rxe_top.$mode.sdc
need $sdc
if {[lsearch -exact $corners $corner] < 0} {
    stop "the technology set-up has no corner $corner"
}

# Read the netlists, views and parasitics of the routed levels
set top [level_dir rxe_top final.v final.spef]
if {$view eq "flat"} {
    set engine [level_dir rxe_engine final.v final.spef]
} else {
    set engine [level_dir rxe_engine views/rxe_engine_$corner.lib]
}
if {$top eq "" || $engine eq ""} {
    verdict ""
}
set start [clock seconds]
read_corner $corner
if {$view eq "flat"} {
    read_verilog $engine/final.v
} else {
    read_liberty $engine/views/rxe_engine_$corner.lib
}
read_verilog $top/final.v
link_design rxe_top
set clock_tree_built 1
read_sdc $sdc

set partitions [lsort [lmap cell [get_cells *] {expr {[get_property $cell ref_name] eq "rxe_engine" ? [get_name $cell] : [continue]}}]]
if {![llength $partitions]} {
    stop "the top netlist holds no rxe_engine"
}

# The partition's own constraints derate its memories, which the top's do
# not reach, so the flat run derates them in the same way
if {$view eq "flat"} {
    foreach memory $macros {
        set cells [get_lib_cells -quiet */$memory]
        if {[llength $cells]} {
            set_timing_derate -early -cell_delay [expr {1.0 - $macro_derate}] $cells
            set_timing_derate -late -cell_delay [expr {1.0 + $macro_derate}] $cells
        }
    }

    # A partition may take parasitics of its own, as NAME=FILE pairs
    set own_spefs [dict create]
    if {[info exists ::env(PARTITION_SPEFS)]} {
        foreach pair $::env(PARTITION_SPEFS) {
            lassign [split $pair =] name file
            need $file
            dict set own_spefs $name $file
        }
    }
    foreach partition $partitions {
        set spef [expr {[dict exists $own_spefs $partition] ? [dict get $own_spefs $partition] : "$engine/final.spef"}]
        if {$spef ne "$engine/final.spef"} {
            say "$partition takes $spef"
        }
        read_spef -path $partition $spef
    }
}
read_spef $top/final.spef
say "$mode $corner $view: [llength $partitions] partitions read in [expr {[clock seconds] - $start}] s"

set channel [open $out.part w]
puts $channel "session $mode $corner $view"
puts $channel "limit clock_max_skew [dict get [level_settings rxe_top] clock_max_skew]"
puts $channel "limit period [get_property [get_clocks core] period]"

# Write the worst slack and its endpoint
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack]
    if {![llength $paths]} {
        stop "no $kind check in the top"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    say [format "%s %s %s: worst %s slack %.1f ps at %s" $mode $corner $view $kind $slack $endpoint]
    puts $channel "worst $kind $slack $endpoint"
}

# Write the slack at every signal pin of the partitions and at every
# endpoint of the top's own, which both runs time
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
set pins {}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        if {[get_property $pin lib_pin_name] ni $clock_ports} {
            lappend pins $pin
        }
    }
}
foreach pin [all_registers -data_pins] {
    if {[lsearch -exact $partitions [lindex [split [get_full_name $pin] /] 0]] < 0} {
        lappend pins $pin
    }
}
foreach pin [concat $pins [all_outputs]] {
    puts $channel "pin [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}

# Write the late clock arrival at the registers of the top and of each
# partition, memories and clock gates left out
set groups [dict create]
foreach clock [expr {$view eq "flat" ? [all_clocks] : {}}] {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_name $lib_cell] in $macros || [get_property $lib_cell is_clock_gate]} {
            continue
        }
        set group [lindex [split [get_full_name $pin] /] 0]
        if {$group ni $partitions} {
            set group top
        }
        dict lappend groups "[get_name $clock] $group" [get_property $pin arrival_max_rise]
    }
}
dict for {key arrivals} $groups {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts $channel "clock $key [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]"
}
puts $channel end
close $channel
file rename -force $out.part $out
say "$mode $corner $view: wrote $out in [expr {[clock seconds] - $start}] s"
