# Utilization of both levels

source [file join [file dirname [info script]] common.tcl]

set stages {placed cts groute final}
set found [dict create]
set engine [level_settings rxe_engine]
set start [dict get $engine start_utilization]
set tolerance [dict get $engine utilization_tolerance]

# Add up cell and macro area at each stage, with taps, fill and decaps left
# out as the floorplan does
say [format "%-10s %-7s %10s %10s %10s %8s" level stage core_um2 cells_um2 macros_um2 percent]
foreach level {rxe_engine rxe_top} {
    set dir [level_dir $level {*}[lmap stage $stages {string cat $stage .odb}]]
    if {$dir eq ""} {
        continue
    }
    foreach stage $stages {
        read_db $dir/$stage.odb
        set block [ord::get_db_block]
        set core [$block getCoreArea]
        set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
        set cells 0.0
        set macros 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK"} {
                set macros [expr {$macros + [master_area $master]}]
            } elseif {[standard_cell $master]} {
                set cells [expr {$cells + [master_area $master]}]
            }
        }
        if {$core_area <= 0} {
            miss "$level $stage has no core rows"
            ord::clear
            continue
        }
        set share [expr {100.0 * ($cells + $macros) / $core_area}]
        dict set found $level $stage [list $share $cells]
        say [format "%-10s %-7s %10.1f %10.1f %10.1f %7.2f%%" $level $stage $core_area $cells $macros $share]
        ord::clear
    }
}

# Judge the placed partition against the specification's start
if {[dict exists $found rxe_engine placed]} {
    set placed [lindex [dict get $found rxe_engine placed] 0]
    say [format "rxe_engine placed at %.2f%% against a start of %.0f%% +- %.0f" $placed [expr {100 * $start}] [expr {100 * $tolerance}]]
    if {abs($placed - 100 * $start) > 100 * $tolerance} {
        miss [format "rxe_engine placed at %.2f%%, outside %.0f%% +- %.0f" $placed [expr {100 * $start}] [expr {100 * $tolerance}]]
    }
}
dict for {level shares} $found {
    set previous ""
    foreach stage $stages {
        if {![dict exists $shares $stage]} {
            continue
        }
        set share [lindex [dict get $shares $stage] 0]
        if {$previous ne ""} {
            say [format "%s %s adds %.2f points" $level $stage [expr {$share - $previous}]]
        }
        set previous $share
    }
}

# Print the run table's cell areas of layouts of the same size beside this
# layout's
set table [env_value RUN_TABLE]
need $table
set channel [open $table]
set rows [split [string trim [read $channel]] \n]
close $channel
set header [split [lindex $rows 0] ,]
set positions [env_value POSITIONS]
foreach column {run level positions stage area_um2} {
    set index($column) [lsearch -exact $header $column]
    if {$index($column) < 0} {
        stop "$table has no column $column"
    }
}
foreach row [lrange $rows 1 end] {
    set fields [split $row ,]
    if {[string first {"} $row] >= 0 || [llength $fields] != [llength $header]} {
        stop "$table: cannot read the row '$row'"
    }
    set level [lindex $fields $index(level)]
    set area [lindex $fields $index(area_um2)]
    if {$area eq "" || ![dict exists $found $level final] || [lindex $fields $index(positions)] ne $positions
            || [lindex $fields $index(stage)] eq "synthesis"} {
        continue
    }
    if {![string is double -strict $area]} {
        stop "$table: area '$area' of run [lindex $fields $index(run)] is no number"
    }
    set measured [lindex [dict get $found $level final] 1]
    say [format "%s run %s (%s) recorded %.1f um2 of cells, this final layout %.1f (%+.1f%%)" $level \
        [lindex $fields $index(run)] [lindex $fields $index(stage)] $area $measured [expr {100 * ($measured - $area) / $area}]]
}

set summary {}
dict for {level shares} $found {
    if {![dict exists $shares placed] || ![dict exists $shares final]} {
        continue
    }
    lappend summary [format "%s from %.2f%% placed to %.2f%% routed" $level \
        [lindex [dict get $shares placed] 0] [lindex [dict get $shares final] 0]]
}
verdict [join $summary {, }]
