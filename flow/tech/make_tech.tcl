#!/usr/bin/env tclsh
# Technology set-up generator

package require Tcl 8.6

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh make_tech.tcl OUT_DIR CELLS_DIR"
    exit 2
}
lassign $argv out_dir cells_dir
set out_dir [file normalize $out_dir]
set cells_dir [file normalize $cells_dir]
set generator flow/tech/make_tech.tcl
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts stderr "make_tech: $text"
}

proc step {text} {
    puts "make_tech: $text"
}

# Locate the kit
foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
        puts stderr "make_tech: $name is not set"
        exit 1
    }
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set pdk [file join $::env(PDK_ROOT) asap7]
foreach folder [list $platform $pdk] {
    if {![file isdirectory $folder]} {
        puts stderr "make_tech: $folder is missing"
        exit 1
    }
}
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]
set platform_config [file join $platform config.mk]
step "reading the kit in $platform"

proc read_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc liberty_cells {path} {
    return [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]]
}

proc liberty_number {text name} {
    if {![regexp -line "^\\s*$name\\s*:\\s*(\[-0-9.eE+\]+)\\s*;" $text -> value]} {
        error "no $name"
    }
    return $value
}

# Corners
# The platform's config.mk names one dated file for each library group, Vt
# and corner. Where the kit holds two dates (SIMPLE RVT FF), that choice holds.
set config_text [read_text $platform_config]
set corners {SS FF TT}
set corner_role(SS) slow
set corner_role(FF) fast
set corner_role(TT) typical
set vts {LVT RVT SLVT}
set vt_tag(LVT) L
set vt_tag(RVT) R
set vt_tag(SLVT) SL
set groups {INVBUF SIMPLE AO OA SEQ}

foreach corner $corners {
    foreach vt $vts {
        set lib_files($corner,$vt) {}
        foreach group $groups {
            set chosen {}
            foreach path [lsort [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] {
                set template [string map [list _${vt}_ _PLACEHOLDERVT_] [file tail $path]]
                if {[string first $template $config_text] >= 0} {
                    lappend chosen $path
                }
            }
            if {[llength $chosen] != 1} {
                fault "$group $vt $corner: [llength $chosen] files named by the platform"
                continue
            }
            lappend lib_files($corner,$vt) [lindex $chosen 0]
        }
    }
}

# Read voltage and temperature off the sequential library of each Vt
foreach corner $corners {
    set seen {}
    foreach vt $vts {
        set seq [lsearch -inline $lib_files($corner,$vt) *_SEQ_*]
        set text [read_text $seq]
        lappend seen [list [liberty_number $text nom_voltage] [liberty_number $text nom_temperature]]
    }
    if {[llength [lsort -unique $seen]] != 1} {
        fault "$corner: the Vts disagree on voltage and temperature ($seen)"
    }
    lassign [lindex $seen 0] corner_voltage($corner) corner_temperature($corner)
}

# Macros
# Both memories ship one typical view, which every corner reads with a 10%
# derate. The 64x256 memory's Verilog in the kit declares ports only.
set macros {fakeram_256x64 fakeram7_64x256}
set macro_derate 0.10
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
    set lib [file join $lib_dir $macro.lib]
    set lef [file join $lef_dir $macro.lef]
    foreach path [list $lib $lef] {
        if {![file exists $path]} {
            fault "$macro: $path is missing"
        }
    }
    if {[file exists $lib]} {
        set conditions [regexp -all -inline -line {^\s*operating_conditions\s*\(\s*"?([^")]+)"?\s*\)} [read_text $lib]]
        set names [lmap {whole name} $conditions {set name}]
        if {[llength $names] != 1 || ![string match tt* [lindex $names 0]]} {
            fault "$macro: expected one typical view, found {$names}"
        }
    }
    lappend macro_libs $lib
    lappend macro_lefs $lef
    set model [lindex [glob -nocomplain -directory [file join $platform verilog] $macro.v $macro.sv] 0]
    set macro_model($macro) {}
    if {$model ne "" && [regexp {\m(always|assign)\M} [read_text $model]]} {
        set macro_model($macro) $model
    }
}

foreach corner $corners {
    set lib_files($corner) {}
    foreach vt $vts {
        lappend lib_files($corner) {*}$lib_files($corner,$vt)
    }
    lappend lib_files($corner) {*}$macro_libs
}

# Physical views
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
if {[string first [file tail $tech_lef] $config_text] < 0} {
    fault "the platform names another technology LEF than [file tail $tech_lef]"
}
set cell_lefs {}
set cell_gds {}
foreach vt $vts {
    set lef [glob -nocomplain -directory $lef_dir asap7sc7p5t_28_$vt_tag($vt)_1x_*.lef]
    set gds [glob -nocomplain -directory [file join $platform gds] asap7sc7p5t_28_$vt_tag($vt)_*.gds]
    if {[llength $lef] != 1 || [llength $gds] != 1} {
        fault "$vt: expected one cell LEF and one GDS, found {$lef} {$gds}"
    }
    lappend cell_lefs {*}$lef
    lappend cell_gds {*}$gds
}

# Routing layers from the technology LEF
set routing_layers {}
set layer {}
foreach line [split [read_text $tech_lef] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER {
            set layer [lindex $words 1]
            set layer_type {}
        }
        TYPE {
            set layer_type [lindex $words 1]
            if {$layer_type eq "ROUTING" && [string match M* $layer] && $layer ni $routing_layers} {
                lappend routing_layers $layer
            }
        }
        DIRECTION {
            if {$layer in $routing_layers && ![info exists layer_direction($layer)]} {
                set layer_direction($layer) [string tolower [lindex $words 1]]
            }
        }
        PITCH {
            if {$layer in $routing_layers && ![info exists layer_pitch($layer)]} {
                set layer_pitch($layer) [lindex [lsearch -all -inline -regexp $words {^[0-9.]+$}] end]
            }
        }
        WIDTH {
            if {$layer in $routing_layers && ![info exists layer_width($layer)] && [string is double [lindex $words 1]]} {
                set layer_width($layer) [lindex $words 1]
            }
        }
        END {
            set layer {}
        }
    }
}
if {$routing_layers ne {M1 M2 M3 M4 M5 M6 M7 M8 M9}} {
    fault "routing layers in the LEF: $routing_layers"
}

# Tracks from the platform's track script
# M2 has seven offsets in each row, which the LEF does not spell out.
set track_commands {}
foreach line [split [read_text [file join $platform openRoad make_tracks.tcl]] \n] {
    if {![regexp {^\s*make_tracks\s+(\S+)\s+(.*)$} $line -> name options]} {
        continue
    }
    lappend track_commands [list $name $options]
    if {[dict exists $options -x_pitch]} {
        lappend track_x($name) [list [dict get $options -x_offset] [dict get $options -x_pitch]]
        lappend track_y($name) [list [dict get $options -y_offset] [dict get $options -y_pitch]]
    }
}

# Check each single-pattern layer's preferred pitch against the LEF
foreach name [lrange $routing_layers 2 end] {
    if {![info exists track_x($name)]} {
        fault "$name has no tracks"
        continue
    }
    set across [expr {$layer_direction($name) eq "vertical" ? [lindex $track_x($name) 0 1] : [lindex $track_y($name) 0 1]}]
    if {abs($across - $layer_pitch($name)) > 1e-6} {
        fault "$name: track pitch $across against LEF pitch $layer_pitch($name)"
    }
}

# Routing layers by level
set signal_layers(rxe_engine) {M2 M6}
set clock_layers(rxe_engine) {M4 M6}
set signal_layers(rxe_top) {M2 M7}
set clock_layers(rxe_top) {M4 M7}

# Via resistance from the platform's set-up script, since the extraction
# rules hold none
set via_rc {}
foreach line [split [read_text [file join $platform setRC.tcl]] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name r]} {
        dict set via_rc $name $r
    }
}
foreach number {1 2 3 4 5 6 7 8} {
    if {![dict exists $via_rc V$number]} {
        fault "setRC.tcl gives no resistance for V$number"
    }
}

# Units of the libraries, in which set_layer_rc and set_wire_rc take values
set unit_scale {f 1e-15 p 1e-12 "" 1.0 k 1e3}
set seq_text [read_text [lsearch -inline $lib_files(SS,LVT) *_SEQ_*]]
if {![regexp -nocase {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([fp]?)f\s*\)} $seq_text -> value prefix]} {
    fault "no capacitive_load_unit in the libraries"
    set capacitance_unit 1e-15
} else {
    set capacitance_unit [expr {$value * [dict get $unit_scale [string tolower $prefix]]}]
}
if {![regexp -nocase {pulling_resistance_unit\s*:\s*"?([0-9.]+)\s*(k?)ohm"?} $seq_text -> value prefix]} {
    fault "no pulling_resistance_unit in the libraries"
    set resistance_unit 1e3
} else {
    set resistance_unit [expr {$value * [dict get $unit_scale [string tolower $prefix]]}]
}

# Extraction rules
# A table row gives the spacing to the neighbour in um, the coupling and the
# fringe capacitance of one side in pF/um, and the resistance in kilohm/um.
set rules [lmap line [split [read_text [file join $platform rcx_patterns.rules]] \n] {string trim $line}]
if {[regexp -line {^DensityRate\s+(\d+)} [join $rules \n] -> rc_models] && $rc_models != 1} {
    fault "the extraction rules hold $rc_models RC models, and the corners assume one"
}
set rules_capacitance [expr {1e-12 / $capacitance_unit}]
set rules_resistance [expr {1e3 / $resistance_unit}]

proc rules_table {header width} {
    set at [lsearch -exact $::rules $header]
    if {$at < 0 || ![regexp {^DIST count (\d+) width (\S+)$} [lindex $::rules [expr {$at + 1}]] -> count table_width] || !$count} {
        fault "the extraction rules have no table '$header'"
        return {}
    }
    if {abs($table_width - $width) > 1e-6} {
        fault "'$header' is for width $table_width, and the LEF gives $width"
    }
    set rows {}
    foreach line [lrange $::rules [expr {$at + 2}] [expr {$at + 1 + $count}]] {
        set row [regexp -all -inline {\S+} $line]
        if {[llength $row] != 4 || [llength [lmap value $row {expr {[string is double -strict $value] ? $value : [continue]}}]] != 4} {
            fault "'$header': cannot read '$line'"
            return {}
        }
        lappend rows $row
    }
    return $rows
}

# Capacitance of one side at a spacing, linear between the table's spacings
# and flat beyond its ends
proc side_capacitance {rows spacing} {
    set low {}
    foreach row $rows {
        lassign $row distance coupling fringe
        set value [expr {$coupling + $fringe}]
        if {$spacing <= $distance + 1e-9} {
            if {$low eq "" || $distance <= [lindex $low 0]} {
                return $value
            }
            lassign $low low_distance low_value
            return [expr {$low_value + ($value - $low_value) * ($spacing - $low_distance) / ($distance - $low_distance)}]
        }
        set low [list $distance $value]
    }
    return [lindex $low 1]
}

proc rules_resistance {name} {
    set number [string range $name 1 end]
    set rows [rules_table "Metal $number RESOVER 0" $::layer_width($name)]
    set values [lsort -unique -real [lmap row $rows {lindex $row 3}]]
    if {[llength $values] != 1} {
        fault "$name: the extraction rules give [llength $values] resistances"
        return 0.0
    }
    return [expr {[lindex $values 0] * $::rules_resistance}]
}

# Wire RC of each signal layer
# A wire has the LEF width and lies between the layers below and above it.
# Its neighbours stand one free track away on each side, the median spacing
# of the signal wires that the router left on M3 to M6 in run E7. Clock
# wires, whose rule doubles the spacing, had two free tracks as median on M3
# to M5.
set clock_free_tracks 2
set layer_rc {}
foreach name [lrange $routing_layers 0 6] {
    set number [string range $name 1 end]
    set context [expr {$number == 1 ? "UNDER 2" : "OVER [expr {$number - 1}] UNDER [expr {$number + 1}]"}]
    set rows [rules_table "Metal $number $context" $layer_width($name)]
    if {![llength $rows]} {
        continue
    }
    set resistance [rules_resistance $name]
    foreach {kind free} [list signal 1 clock $clock_free_tracks] {
        set spacing [expr {($free + 1) * $layer_pitch($name) - $layer_width($name)}]
        set capacitance [expr {2 * [side_capacitance $rows $spacing] * $rules_capacitance}]
        dict set layer_rc $name $kind [list $resistance $capacitance]
    }
}

# M8 and M9 carry only supply, and the platform gives them no resistance
foreach name {M8 M9} {
    set supply_rc($name) [rules_resistance $name]
}

# Placement estimate
# Wire in um and cuts of the routed partition in run E7 (final.odb), cuts by
# their lower layer, weight the layers. Placement draws no vias, so every um
# of wire also carries the resistance of its share of cuts.
set usage(signal) {
    M2 55019 M3 110579 M4 75385 M5 72887 M6 54421
    V1 174916 V2 221375 V3 75111 V4 33099 V5 17038
}
set usage(clock) {
    M2 2544 M3 6698 M4 7243 M5 10500 M6 7367
    V1 13458 V2 14258 V3 9331 V4 4731 V5 2360
}
set wire_rc {}
foreach kind {signal clock} {
    set length 0.0
    set resistance 0.0
    set capacitance 0.0
    dict for {name amount} $usage($kind) {
        if {[dict exists $layer_rc $name]} {
            lassign [dict get $layer_rc $name $kind] r c
            set length [expr {$length + $amount}]
            set resistance [expr {$resistance + $amount * $r}]
            set capacitance [expr {$capacitance + $amount * $c}]
        } elseif {[dict exists $via_rc $name]} {
            set resistance [expr {$resistance + $amount * [dict get $via_rc $name]}]
        } else {
            fault "$kind usage names $name, which has no RC"
        }
    }
    dict set wire_rc $kind [list [expr {$resistance / $length}] [expr {$capacitance / $length}]]
}

# Calibration to extraction
# The correlation report fits extraction's capacitance of every net of the
# routed partition against its wire on each layer and its cuts on each via
# layer, so each value below is a layer's wire alone, in fF/um. The cuts of
# V1 to V3 fit to no capacitance of their own, so M2's value is that of its
# pin access wire, which runs close to its neighbours. The estimate leaves
# out the cuts of V4 and V5, 3 to 6% of the total. M2 and M5 keep the mean
# of the fits of runs E18 to E23, which lies inside the spread of E24, E29
# and E31. M3 and M4 take the mean of those three fits, since the older
# values lay beyond all three (M3 0.1716, 1.1 to 5.5% low). M6 takes the
# mean of the fits of E29 and E31, the layouts with the 0.544 um supply
# straps (the older value, 0.1353 from E27, lay 1.8 and 5.7% above them).
set fitted_capacitance {M2 0.2067 M3 0.1770 M4 0.1645 M5 0.1522 M6 0.1305}
dict for {name value} $fitted_capacitance {
    lassign [dict get $layer_rc $name signal] r c
    dict set layer_rc $name signal [list $r [expr {$value * 1e-15 / $capacitance_unit}]]
}

# Scale placement's signal value to the fit of all signal wire of run E12
set placement_capacitance_scale 1.092
lassign [dict get $wire_rc signal] r c
dict set wire_rc signal [list $r [expr {$c * $placement_capacitance_scale}]]

# M7 reservation
# Bands 10.24 um wide on a 30.72 um pitch are 160 of every 480 tracks, one
# third. They start at the block's west edge, as the chip places them.
set m7_band_width 10.24
set m7_band_pitch 30.72
set m7_band_offset 0.0
lassign [lindex $track_x(M7) 0] m7_track_offset m7_track_pitch
set m7_band_tracks [expr {round($m7_band_width / $m7_track_pitch)}]
set m7_pitch_tracks [expr {round($m7_band_pitch / $m7_track_pitch)}]
if {abs($m7_band_tracks * $m7_track_pitch - $m7_band_width) > 1e-6
        || abs($m7_pitch_tracks * $m7_track_pitch - $m7_band_pitch) > 1e-6
        || 3 * $m7_band_tracks != $m7_pitch_tracks} {
    fault "M7 bands miss the track grid: $m7_band_tracks of $m7_pitch_tracks tracks"
}

# Cell lists
# Committed lists name cells or patterns; they are expanded against the
# Liberty cells of the slow corner and the cell LEFs.
set liberty_cells {}
set sequential_cells {}
foreach vt $vts {
    foreach path $lib_files(SS,$vt) {
        foreach {whole name} [liberty_cells $path] {
            lappend liberty_cells $name
            if {[string match *_SEQ_* [file tail $path]]} {
                lappend sequential_cells $name
            }
        }
    }
}
set lef_cells {}
foreach path $cell_lefs {
    foreach {whole name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $path]] {
        lappend lef_cells $name
    }
}
set known_cells [lsort -unique [concat $liberty_cells $lef_cells]]
step "[llength $liberty_cells] Liberty cells and [llength $lef_cells] LEF cells in three Vts"

proc read_list {name} {
    set path [file join $::cells_dir $name.txt]
    if {![file exists $path]} {
        fault "$path is missing"
        return {}
    }
    set rows {}
    foreach line [split [read_text $path] \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line ne ""} {
            lappend rows [regexp -all -inline {\S+} $line]
        }
    }
    return $rows
}

proc matching {pattern cells} {
    return [lsearch -all -inline -glob $cells $pattern]
}

proc require_cells {list names} {
    foreach name $names {
        if {$name ni $::known_cells} {
            fault "$list: $name is not a cell of the kit"
        }
    }
}

# Expand the barred patterns over the Liberty cells, since fill, decap and
# taps have no timing and are never chosen by synthesis or repair
set dont_use {}
foreach row [read_list dont_use] {
    set found [matching [lindex $row 0] $liberty_cells]
    if {![llength $found]} {
        fault "dont_use: [lindex $row 0] matches no cell"
    }
    lappend dont_use {*}$found
}
set dont_use [lsort -unique $dont_use]

# Expand the logic patterns over the Liberty cells that are not barred
set logic {}
foreach row [read_list logic] {
    set found [matching [lindex $row 0] $liberty_cells]
    if {![llength $found]} {
        fault "logic: [lindex $row 0] matches no cell"
    }
    foreach name $found {
        if {$name ni $dont_use} {
            lappend logic $name
        }
    }
}
set logic [lsort -unique $logic]

set clock_tree [lmap row [read_list clock_tree] {lindex $row 0}]
set hold [lmap row [read_list hold] {lindex $row 0}]
set tie [read_list tie]
set tap [lmap row [read_list tap] {lindex $row 0}]
set fill [lmap row [read_list fill] {lindex $row 0}]
set decap [lmap row [read_list decap] {lindex $row 0}]
set scan [read_list scan]
foreach {list names} [list clock_tree $clock_tree hold $hold tie [lmap row $tie {lindex $row 0}] \
        tap $tap fill $fill decap $decap scan [concat {*}$scan]] {
    require_cells $list [lsearch -all -inline -not -exact $names -]
}

# Clock tree: LVT buffers and inverters only
foreach name $clock_tree {
    if {![regexp {^(BUF|INV|CKINV)\w*_ASAP7_75t_L$} $name]} {
        fault "clock_tree: $name is no LVT buffer or inverter"
    }
}

# Hold fixing: buffers and delay cells, never SLVT
foreach name $hold {
    if {![regexp {^(BUF|HB)\w*_ASAP7_75t_[LR]$} $name]} {
        fault "hold: $name is no LVT or RVT buffer or delay cell"
    }
}

# Tie cells: cell and output pin, never barred
foreach row $tie {
    if {[llength $row] != 2} {
        fault "tie: '$row' wants a cell and its pin"
    }
    if {[lindex $row 0] in $dont_use} {
        fault "tie: [lindex $row 0] is barred"
    }
}

# Sequential mapping
# Every flop that synthesis may use has a scan twin of the same clock edge,
# drive and Vt, or is a reset synchronizer flop that stays outside the chains.
set twin {}
foreach row $scan {
    if {[llength $row] != 2} {
        fault "scan: '$row' wants a flop and its twin (or -)"
        continue
    }
    lassign $row plain scan_cell
    dict set twin $plain $scan_cell
    if {$plain in $dont_use} {
        fault "scan: $plain is barred and so never mapped"
    }
    if {$scan_cell ne "-" && ![regexp {^SDF([HL])x(\d+)_ASAP7_75t_(L|R)$} $scan_cell -> edge drive flavour]} {
        fault "scan: $scan_cell is no LVT or RVT scan flop"
    } elseif {$scan_cell ne "-" && ![regexp "^DFF${edge}QNx${drive}_ASAP7_75t_${flavour}\$" $plain]} {
        fault "scan: $plain and $scan_cell differ in edge, drive or Vt"
    }
}
foreach name $sequential_cells {
    if {$name in $dont_use} {
        continue
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        fault "dont_use: the SLVT sequential cell $name is free"
    } elseif {[regexp {^(DFF|DHL|DLL)} $name] && ![dict exists $twin $name]} {
        fault "dont_use: $name is free but has no entry in the scan list"
    } elseif {[regexp {^(SDF|ICG)} $name]} {
        fault "dont_use: $name is free for mapping"
    }
}

# SLVT cap
set slvt_pattern *_ASAP7_75t_SL
set slvt_max_share 0.32

if {[llength $faults]} {
    puts stderr "make_tech: [llength $faults] faults, nothing written"
    exit 1
}

# Write the set-up
file mkdir $out_dir [file join $out_dir cells]
set head "# Generated by $generator from $platform; do not edit"

proc write_file {name text} {
    set path [file join $::out_dir $name]
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
    step "wrote $path"
}

proc tcl_set {name value} {
    return "set $name [list $value]\n"
}

# Data for the layout and synthesis scripts
set text "$head\n\n# Corners\n"
append text "# The extraction rules hold one RC model, so corner_rc names the same wires\n"
append text "# at every corner.\n"
append text [tcl_set corners $corners]
foreach corner $corners {
    append text [tcl_set corner_role($corner) $corner_role($corner)]
    append text [tcl_set corner_rc($corner) [dict get {slow max fast min typical typical} $corner_role($corner)]]
    append text [tcl_set corner_voltage($corner) $corner_voltage($corner)]
    append text [tcl_set corner_temperature($corner) $corner_temperature($corner)]
}
append text "\n# Liberty by corner, LVT RVT SLVT and then the memories\n"
append text [tcl_set vts $vts]
foreach corner $corners {
    foreach vt $vts {
        append text [tcl_set lib_files($corner,$vt) $lib_files($corner,$vt)]
    }
    append text [tcl_set lib_files($corner) $lib_files($corner)]
}
append text "\n# Memories\n"
append text "# Their only view is typical: every corner reads it under macro_derate. An\n"
append text "# empty macro_model means the kit's Verilog declares the ports alone.\n"
append text [tcl_set macros $macros]
append text [tcl_set macro_lib_files $macro_libs]
append text [tcl_set macro_lefs $macro_lefs]
append text [tcl_set macro_derate $macro_derate]
foreach macro $macros {
    append text [tcl_set macro_model($macro) $macro_model($macro)]
}
append text "\n# Physical views\n"
append text [tcl_set tech_lef $tech_lef]
append text [tcl_set cell_lefs $cell_lefs]
append text [tcl_set cell_gds $cell_gds]
append text [tcl_set site_name asap7sc7p5t]
append text "\n# Routing layers\n"
append text [tcl_set routing_layers $routing_layers]
foreach name $routing_layers {
    append text [tcl_set layer_direction($name) $layer_direction($name)]
    append text [tcl_set layer_pitch($name) $layer_pitch($name)]
    append text [tcl_set layer_width($name) $layer_width($name)]
}
foreach level {rxe_engine rxe_top} {
    append text [tcl_set signal_layers($level) $signal_layers($level)]
    append text [tcl_set clock_layers($level) $clock_layers($level)]
}
append text "\n# M7 reservation of the chip, from the block's origin\n"
append text [tcl_set m7_band_layer M7]
append text [tcl_set m7_band_width $m7_band_width]
append text [tcl_set m7_band_pitch $m7_band_pitch]
append text [tcl_set m7_band_offset $m7_band_offset]
append text [tcl_set m7_band_tracks $m7_band_tracks]
append text [tcl_set m7_pitch_tracks $m7_pitch_tracks]
append text "\n# Vt\n"
append text [tcl_set slvt_pattern $slvt_pattern]
append text [tcl_set slvt_max_share $slvt_max_share]
append text "\n# Files beside this one\n"
foreach name {tracks rc} {
    append text [tcl_set ${name}_tcl [file join $out_dir $name.tcl]]
}
append text [tcl_set cell_list_dir [file join $out_dir cells]]
write_file tech.tcl $text

# Tracks
set text "$head\n\n"
foreach command $track_commands {
    append text "make_tracks [lindex $command 0] [lindex $command 1]\n"
}
write_file tracks.tcl $text

# Wire RC by stage
proc rc_value {value} {
    return [format %.5g $value]
}
set text "$head\n\n# Global routing: each layer, from the extraction rules\n"
dict for {name rc} $layer_rc {
    lassign [dict get $rc signal] r c
    append text "set_layer_rc -layer $name -resistance [rc_value $r] -capacitance [rc_value $c]\n"
}
foreach name {M8 M9} {
    append text "set_layer_rc -layer $name -resistance [rc_value $supply_rc($name)]\n"
}
dict for {name r} $via_rc {
    append text "set_layer_rc -via $name -resistance $r\n"
}
append text "\n# Placement: signal wires over the routed partition's layers and cuts\n"
lassign [dict get $wire_rc signal] r c
append text "set_wire_rc -signal -resistance [rc_value $r] -capacitance [rc_value $c]\n"
append text "\n# Clock wires at the tree's doubled spacing\n"
lassign [dict get $wire_rc clock] r c
append text "set_wire_rc -clock -resistance [rc_value $r] -capacitance [rc_value $c]\n"
write_file rc.tcl $text

# Make variables
proc make_set {name value} {
    return "$name := [join $value { }]\n"
}
set text "$head\n\n"
append text [make_set TECH_LEF $tech_lef]
append text [make_set CELL_LEFS $cell_lefs]
append text [make_set MACRO_LEFS $macro_lefs]
append text [make_set CELL_GDS $cell_gds]
append text [make_set MACRO_LIBS $macro_libs]
foreach corner $corners {
    append text [make_set ${corner}_LIBS $lib_files($corner)]
}
append text [make_set SLOW_LIBS {$(SS_LIBS)}]
append text [make_set FAST_LIBS {$(FF_LIBS)}]
append text [make_set TYPICAL_LIBS {$(TT_LIBS)}]
append text [make_set TECH_TCL [file join $out_dir tech.tcl]]
append text [make_set TRACKS_TCL [file join $out_dir tracks.tcl]]
append text [make_set RC_TCL [file join $out_dir rc.tcl]]
append text [make_set CELL_LIST_DIR [file join $out_dir cells]]
write_file tech.mk $text

# Expanded cell lists, one cell a line
foreach {name cells} [list dont_use $dont_use logic $logic clock_tree $clock_tree hold $hold \
        tap $tap fill $fill decap $decap] {
    write_file cells/$name.txt "$head\n[join $cells \n]\n"
}
write_file cells/tie.txt "$head\n[join [lmap row $tie {join $row { }}] \n]\n"
write_file cells/scan.txt "$head\n[join [lmap row $scan {join $row { }}] \n]\n"
step "done: [llength $logic] logic cells, [llength $dont_use] barred"
