# Vt and kind of the clock tree cells and flops of both levels

source [file join [file dirname [info script]] common.tcl]

set corner [lindex $corners [lsearch -exact [lmap corner $corners {set corner_role($corner)}] slow]]
set vts [vt_of_libraries $corner]
set clock_tree_built 1

set summary {}
foreach level {rxe_engine rxe_top} {
    set dir [level_dir $level final.odb]
    set sdc [env_value CONSTRAINTS_DIR]/$level.func.sdc
    if {$dir eq ""} {
        continue
    }
    need $sdc
    read_corner $corner
    read_db $dir/final.odb
    read_sdc $sdc

    # Sort the clock network's drivers and the flops by kind and Vt
    set tree [dict create]
    set gates [dict create]
    set flops [dict create]
    set wrong_tree {}
    set wrong_flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![standard_cell $master]} {
            continue
        }
        set name [$inst getName]
        set lib_cell [get_lib_cells -quiet */[$master getName]]
        if {$lib_cell eq ""} {
            stop "$level: no Liberty cell for [$master getName] ($name)"
        }
        set vt [cell_vt $lib_cell $vts]
        if {$vt eq ""} {
            stop "$level: [$master getName] is in no library of a known Vt"
        }
        if {[get_property $lib_cell is_clock_gate]} {
            dict incr gates $vt
            continue
        }
        if {[get_property $lib_cell is_sequential]} {
            dict incr flops $vt
            if {$vt eq "SLVT"} {
                lappend wrong_flops "$name ([$master getName])"
            }
            continue
        }
        set drives_clock 0
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            continue
        }
        set kind [expr {[get_property $lib_cell is_buffer] ? "buffer" : [get_property $lib_cell is_inverter] ? "inverter" : "logic"}]
        dict incr tree "$kind $vt"
        if {$kind eq "logic" || $vt ne "LVT"} {
            lappend wrong_tree "$name ([$master getName])"
        }
    }
    ord::clear

    say "$level clock tree: [join [lmap {key count} $tree {format {%d %s} $count $key}] {, }]"
    say "$level clock gates: [join [lmap {key count} $gates {format {%d %s} $count $key}] {, }]"
    say "$level flops: [join [lmap {key count} $flops {format {%d %s} $count $key}] {, }]"
    if {![dict size $tree] || ![dict size $flops]} {
        miss "$level shows no clock tree or no flop in $dir/final.odb"
    }
    if {[llength $wrong_tree]} {
        miss "$level has [llength $wrong_tree] clock tree cells that are no LVT buffer or inverter: [join [lrange $wrong_tree 0 4] {, }]"
    }
    if {[llength $wrong_flops]} {
        miss "$level has [llength $wrong_flops] SLVT flops: [join [lrange $wrong_flops 0 4] {, }]"
    }
    lappend summary "$level [tcl::mathop::+ {*}[dict values $tree]] tree cells"
}
verdict "[join $summary {, }], every one an LVT buffer or inverter, and no SLVT flop"
