# Synthesis of one level

# gatesyn tools/synth.tcl LEVEL OUT_DIR TECH_TCL SDC THREADS [NAME=VALUE ..] -- SOURCES
# A source word -f LIST reads a file list.
set split [lsearch -exact $argv --]
lassign [lrange $argv 0 [expr {$split - 1}]] level out_dir tech_tcl sdc threads
set parameters [lrange $argv 5 [expr {$split - 1}]]
set source_words [lrange $argv [expr {$split + 1}] end]
file mkdir $out_dir
puts "synth: $level into $out_dir"

source $tech_tcl
set_thread_count $threads

# Read the slow corner, cells first for the time unit and memories last
read_liberty {*}$lib_files(SS)
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
source $rc_tcl

# Rows of a cell list of the set-up
proc cell_list {name} {
    set rows {}
    set channel [open [file join $::cell_list_dir $name.txt]]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne "" && ![string match #* $line]} {
            lappend rows [string trim $line]
        }
    }
    close $channel
    return $rows
}

# Bar the cells of the dont-use list
set barred [cell_list dont_use]
set_dont_use $barred
puts "synth: [llength $barred] cells barred"

# Take the tie cells of the tie list
foreach row [cell_list tie] {
    lassign $row cell pin
    if {[string match TIEHI* $cell]} {
        set tie_high [list $cell $pin]
    } elseif {[string match TIELO* $cell]} {
        set tie_low [list $cell $pin]
    }
}
if {![info exists tie_high] || ![info exists tie_low]} {
    puts "synth: ERROR: the tie list names no TIEHI or no TIELO cell"
    exit 1
}
set_tie_cells -high $tie_high -low $tie_low
puts "synth: tie cells $tie_high and $tie_low"

# Keep every register of the text, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set files {}
set options {}
foreach {word} $source_words {
    if {[info exists list_next]} {
        unset list_next
        set channel [open $word]
        foreach line [split [read $channel] \n] {
            set line [string trim [regsub {(//|#).*$} $line {}]]
            foreach item [regexp -all -inline {\S+} $line] {
                if {[regexp {^\+incdir\+(.+)$} $item -> folder]} {
                    lappend options -include $folder
                } elseif {[regexp {^\+define\+(.+)$} $item -> definition]} {
                    lappend options -define $definition
                } else {
                    lappend files $item
                }
            }
        }
        close $channel
    } elseif {$word eq "-f"} {
        set list_next 1
    } else {
        lappend files $word
    }
}
foreach parameter $parameters {
    lappend options -parameter $parameter
}

# The partitions are hardened apart, so the top sees them as boxes
if {$level eq "rxe_top"} {
    lappend options -blackbox rxe_engine
}
puts "synth: [llength $files] sources, options {$options}"
read_rtl -top $level {*}$options {*}$files

# Keep the logic of each reset synchronizer in its own form, so that the
# test-mode bypass stays a gate on test_mode, which the timer's case
# analysis closes, rather than being merged into the reset logic behind it
set synchronizers [get_cells -quiet {u_core_reset u_ring_reset}]
if {[llength $synchronizers] != 2} {
    puts "synth: ERROR: [llength $synchronizers] of the reset synchronizers u_core_reset and u_ring_reset found"
    exit 1
}
set_dont_touch $synchronizers
puts "synth: [llength $synchronizers] reset synchronizers kept in their own form"

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Keep the clock gates that the wrappers place, also those held open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

synthesize -stages [file join $out_dir stages]

# Results
write_netlist [file join $out_dir synth.v]
report_results > [file join $out_dir synth_results.txt]
report_cell_usage > [file join $out_dir synth_cells.txt]
report_checks -path_count 20 > [file join $out_dir synth_timing.txt]

# Count cells by kind and Vt
set total 0
set slvt 0
set flops 0
set macro_count 0
set asynchronous {}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {$name in $macros} {
        incr macro_count
        continue
    }
    if {$level eq "rxe_top" && $name eq "rxe_engine"} {
        continue
    }
    incr total
    if {[string match $slvt_pattern $name]} {
        incr slvt
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
        incr flops
    }
    if {[string match DFFASRHQN* $name]} {
        lappend asynchronous [get_full_name $cell]
    }
}
set share [expr {$total ? double($slvt) / $total : 0.0}]
set channel [open [file join $out_dir synth_summary.txt] w]
puts $channel "level $level"
puts $channel "parameters {$parameters}"
puts $channel "cells $total"
puts $channel "flops $flops"
puts $channel "macros $macro_count"
puts $channel [format "slvt_cells %d" $slvt]
puts $channel [format "slvt_share %.4f" $share]
puts $channel [format "slvt_max_share %.2f" $slvt_max_share]
puts $channel "asynchronous_flops [llength $asynchronous]"
foreach name $asynchronous {
    puts $channel "  $name"
}
close $channel
puts [format "synth: %d cells, %d flops, %d memories, SLVT %.1f%% (cap %.0f%%)" \
    $total $flops $macro_count [expr {100 * $share}] [expr {100 * $slvt_max_share}]]

# Only the reset synchronizers (register release_chain of their wrapper) may
# hold flops with an asynchronous clear, which have no scan twin
set strays [lsearch -all -inline -not -glob $asynchronous *release_chain*]
if {[llength $strays]} {
    puts "synth: ERROR: flops with an asynchronous clear outside the reset synchronizers: [lrange $strays 0 9]"
    exit 1
}
if {$share > $slvt_max_share} {
    puts "synth: ERROR: the SLVT share is over the cap"
    exit 1
}
