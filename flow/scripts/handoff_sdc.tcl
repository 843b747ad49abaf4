# Hand-off constraints of one mode and corner

lassign $argv level mode corner constraints_dir out clock_file
if {$clock_file eq ""} {
    puts stderr "usage: tclsh handoff_sdc.tcl LEVEL MODE CORNER CONSTRAINTS_DIR OUT CLOCK_ARRIVAL_FILE"
    exit 2
}
set constraints_dir [file normalize $constraints_dir]

# Mean register clock arrival of each clock at this corner, in ps
set channel [open $clock_file]
set arrivals [dict create]
foreach {whole name fields} [regexp -all -inline {set register_clock\((\w+)\) \{([^\}]*)\}} [read $channel]] {
    dict set arrivals $name $fields
}
close $channel
if {![dict size $arrivals]} {
    error "no register clock arrival in $clock_file"
}

# Commands that the hand-off file keeps, and those among them that are
# exceptions, each of which must carry its reason
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_input_transition set_load
    set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path
}
set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_clock_groups}
set object_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
}

proc word {text} {
    if {[regexp {^\[.*\]$} $text] || [regexp {^-[a-z_]+$} $text] || [string is double -strict $text]} {
        return $text
    }
    if {[regexp {^[A-Za-z0-9_./*]+$} $text]} {
        return $text
    }
    return "{$text}"
}

proc number {text} {
    if {[string is double -strict $text] && ![string is integer -strict $text]} {
        set text [format %.3f $text]
        set text [regsub {\.?0+$} $text {}]
    }
    return $text
}

# The object queries stay as text, to be resolved where the file is read
proc object_query {name args} {
    return "\[[join [concat $name [lmap arg $args {word $arg}]] { }]\]"
}

# A clock query takes in the port clock of each clock that it names, so that
# an exception between clocks covers the port paths as it does in sign-off
proc clock_query {args} {
    set words {}
    foreach arg $args {
        if {[string match -* $arg]} {
            lappend words $arg
            continue
        }
        set names $arg
        dict for {clock twin} $::port_clocks {
            foreach pattern $arg {
                if {[string match $pattern $clock]} {
                    lappend names $twin
                    break
                }
            }
        }
        lappend words $names
    }
    return [object_query get_clocks {*}$words]
}

# Each command's words, with numbers as the mode gives them
proc record {name args} {
    set words [lmap arg $args {word [number $arg]}]
    lappend ::block_commands [list $name [join [concat $name $words] { }]]
}

# Note each clock's period and uncertainty, which its port clock repeats
proc record_clock {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
    dict set ::clock_periods $name $period
    if {[regexp {^\[get_ports (.*)\]$} [lindex $args end]]} {
        lappend ::block_clocks $name
    }
    record create_clock {*}$args
}

proc record_uncertainty {args} {
    if {[regexp {^\[get_clocks (.*)\]$} [lindex $args end] -> names]} {
        foreach name [lindex $names 0] {
            dict lappend ::clock_uncertainties $name [lrange $args 0 end-1]
        }
    }
    record set_clock_uncertainty {*}$args
}

# Count a clock's port budgets from the mean arrival at the registers: a
# virtual clock of the same period carries that arrival as its source
# latency, early and late, the first time that the budgets name the clock
proc port_clock {clock} {
    if {[dict exists $::port_clocks $clock]} {
        return [list -clock [dict get $::port_clocks $clock]]
    }
    if {![dict exists $::arrivals $clock] || ![dict exists $::clock_periods $clock]} {
        error "no register clock arrival or period for the clock $clock"
    }
    set twin ${clock}_ports
    set fields [dict get $::arrivals $clock]
    flush_block
    set ::block_comments [list "# Port clock of $clock" \
        "# The budgets count from the mean clock arrival at the [dict get $fields registers] registers" \
        "# of $clock at $::corner, which this virtual clock carries as its source latency."]
    record create_clock -name $twin -period [dict get $::clock_periods $clock]
    record set_clock_latency -source -early [dict get $fields early] "\[get_clocks $twin\]"
    record set_clock_latency -source -late [dict get $fields late] "\[get_clocks $twin\]"
    if {[dict exists $::clock_uncertainties $clock]} {
        foreach options [dict get $::clock_uncertainties $clock] {
            record set_clock_uncertainty {*}$options "\[get_clocks $twin\]"
        }
    }
    flush_block
    dict set ::port_clocks $clock $twin
    return [list -clock $twin]
}

# Write a block of the source with the comments above it, or drop the
# comments where the block keeps no command
proc flush_block {} {
    if {[llength $::block_commands]} {
        set names [lmap command $::block_commands {lindex $command 0}]
        foreach name $names {
            if {$name in $::exceptions && ![llength $::block_comments]} {
                error "$name in $::current_file has no comment above it to give its reason"
            }
        }
        foreach line $::block_comments {
            append ::text $line\n
        }
        foreach command $::block_commands {
            append ::text [lindex $command 1]\n
        }
        append ::text \n
    }
    set ::block_comments {}
    set ::block_commands {}
}

# Run a constraints file a line at a time, keeping its comment blocks
proc run_file {path} {
    set ::current_file $path
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set pending ""
    foreach line $lines {
        if {$pending ne ""} {
            append pending \n$line
        } elseif {[regexp {^\s*$} $line]} {
            flush_block
            continue
        } elseif {[regexp {^\s*#} $line]} {
            if {[llength $::block_commands]} {
                flush_block
            }
            lappend ::block_comments [string trimright $line]
            continue
        } else {
            set pending $line
        }
        if {[info complete $pending]} {
            ::sdc eval [list set ::sdc_script_file $path]
            ::sdc eval $pending
            set pending ""
        }
    }
    if {$pending ne ""} {
        error "$path ends inside a command"
    }
    flush_block
}

# Source the project's own files, and leave out any other, which the
# hand-off must not need
proc source_file {path} {
    set path [file normalize $path]
    if {[file dirname $path] ne $::constraints_dir} {
        lappend ::left_out $path
        return
    }
    flush_block
    set outer $::current_file
    run_file $path
    set ::current_file $outer
}

interp create sdc
foreach name $sdc_commands {
    interp alias sdc $name {} record $name
}
foreach name $object_commands {
    interp alias sdc $name {} object_query $name
}
interp alias sdc get_clocks {} clock_query
interp alias sdc create_clock {} record_clock
interp alias sdc set_clock_uncertainty {} record_uncertainty
interp alias sdc source {} source_file
interp alias sdc at_mean_arrival {} port_clock
sdc eval {
    rename info tcl_info
    proc info {option args} {
        if {$option eq "script"} {
            return $::sdc_script_file
        }
        return [tcl_info $option {*}$args]
    }
    proc mean_clock_arrival {clock args} {
        error "mean_clock_arrival has no place in the hand-off, which counts budgets from its port clocks"
    }
}
sdc eval {
    proc unknown {name args} {
        error "no hand-off rule for the command $name"
    }
}

set text ""
set left_out {}
set block_comments {}
set block_commands {}
set clock_periods [dict create]
set clock_uncertainties [dict create]
set port_clocks [dict create]
set block_clocks {}
set source [file join $constraints_dir $level.$mode.sdc]
run_file $source

# Propagate the block's own clocks, whose trees are built. The port clocks
# stay ideal, with their source latency.
set block_comments {{# Clock trees}}
set block_commands {}
record set_propagated_clock "\[get_clocks [word $block_clocks]\]"
flush_block

set header "# $level hand-off constraints, $mode mode at $corner\n"
append header "# Generated by flow/scripts/handoff_sdc.tcl from constraints/[file tail $source], the\n"
append header "# files it sources and the register clock arrival of the final database; do not edit.\n"
append header "# Times are in ps and loads in fF, the units of the ASAP7 libraries. Every\n"
append header "# port budget stands against a virtual port clock whose source latency is the\n"
append header "# mean clock arrival at the block's registers at $corner, so the file holds for\n"
append header "# $corner alone.\n"
append header "# Mean register clock arrival at $corner, early and late, in ps:\n"
dict for {name fields} $arrivals {
    append header [format "#   %s (%s) %s and %s over %s registers\n" $name [dict get $fields port] \
        [dict get $fields early] [dict get $fields late] [dict get $fields registers]]
}
append header \n

set missing [lmap name [dict keys $arrivals] {expr {[dict exists $port_clocks $name] ? [continue] : $name}}]
if {[llength $missing]} {
    error "the budgets of $level.$mode.sdc name no port of the clocks [join $missing {, }]"
}

set channel [open $out w]
puts -nonewline $channel $header[string trimright $text]\n
close $channel
foreach path $left_out {
    puts "handoff_sdc: left out $path"
}
puts "handoff_sdc: wrote $out"
