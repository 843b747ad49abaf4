#!/usr/bin/env tclsh
# Cell models of every threshold voltage

if {[llength $argv] != 2} {
    puts stderr "usage: cell_models.tcl KIT_MODEL_DIR OUT_DIR"
    exit 2
}
lassign $argv model_dir out_dir

# The kit models only the RVT cells. LVT and SLVT cells have the same
# function, so their models are run-time copies with the suffix changed and
# the shared primitives left out.
set sources [lsort [glob -nocomplain -directory $model_dir *.v]]
set sources [lsearch -all -inline -not -glob $sources */dff.v]
if {![llength $sources]} {
    puts "scan_shift: FAIL, no cell models in $model_dir"
    exit 1
}

file mkdir $out_dir
set list [open $out_dir/cells.f w]
foreach source $sources {
    puts $list "-v $source"
    set channel [open $source r]
    set text [read $channel]
    close $channel
    set kept {}
    set inside 0
    foreach line [split $text \n] {
        if {[regexp {^\s*primitive\M} $line]} {
            set inside 1
        }
        if {!$inside} {
            lappend kept $line
        }
        if {[regexp {^\s*endprimitive\M} $line]} {
            set inside 0
        }
    }
    set text [join $kept \n]
    foreach threshold {L SL} {
        set copy [file join $out_dir [file rootname [file tail $source]]_$threshold.v]
        set channel [open $copy w]
        puts -nonewline $channel [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$threshold]
        close $channel
        puts $list "-v $copy"
    }
}
close $list
puts "scan_shift: cell models of [llength $sources] kit files in $out_dir/cells.f"
