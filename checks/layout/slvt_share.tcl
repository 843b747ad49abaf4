# SLVT share of the cells of both levels

source [file join [file dirname [info script]] common.tcl]

say [format "%-10s %8s %8s %8s %10s" level cells slvt percent area_pct]
set summary {}
foreach level {rxe_engine rxe_top} {
    set dir [level_dir $level final.odb]
    if {$dir eq ""} {
        continue
    }
    read_db $dir/final.odb
    set cells 0
    set slvt 0
    set area 0.0
    set slvt_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![standard_cell $master]} {
            continue
        }
        incr cells
        set area [expr {$area + [master_area $master]}]
        if {[string match $slvt_pattern [$master getName]]} {
            incr slvt
            set slvt_area [expr {$slvt_area + [master_area $master]}]
        }
    }
    ord::clear
    if {!$cells} {
        miss "$level has no cells in $dir/final.odb"
        continue
    }
    set share [expr {double($slvt) / $cells}]
    say [format "%-10s %8d %8d %7.2f%% %9.2f%%" $level $cells $slvt [expr {100 * $share}] [expr {100 * $slvt_area / $area}]]
    lappend summary [format "%s %.2f%%" $level [expr {100 * $share}]]
    if {$share > $slvt_max_share} {
        miss [format "%s has %.2f%% SLVT cells, over %.0f%%" $level [expr {100 * $share}] [expr {100 * $slvt_max_share}]]
    }
}
verdict "SLVT cells [join $summary {, }], at most [expr {round(100 * $slvt_max_share)}]% each"
