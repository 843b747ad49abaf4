# Hand-off views of one level read back in a fresh session

source [file join [file dirname [info script]] common.tcl]

set handoff_dir [env_value HANDOFF_DIR]
set level [env_value LEVEL]
set session [env_value SESSION]
set corner [env_value CORNER]
set mode [env_value MODE]
set out [env_value OUT]
set dir $handoff_dir/$level
if {[lsearch -exact $corners $corner] < 0} {
    stop "the technology set-up has no corner $corner"
}
set settings [level_settings $level]
set rows {}
proc row {args} {
    lappend ::rows [join $args \t]
}

# Write the session's figures and its verdict
proc finish {summary} {
    set channel [open $::out w]
    foreach line $::rows {
        puts $channel $line
    }
    puts $channel "misses\t[llength $::failures]"
    close $channel
    verdict $summary
    exit 0
}

# The partitions below the top come from the hand-off partition, as a
# timing model alone or with its abstract
proc read_partition_views {corner {physical 0}} {
    global handoff_dir
    need $handoff_dir/rxe_engine/rxe_engine.lef $handoff_dir/rxe_engine/rxe_engine_$corner.lib
    if {$physical} {
        read_lef $handoff_dir/rxe_engine/rxe_engine.lef
    }
    read_liberty $handoff_dir/rxe_engine/rxe_engine_$corner.lib
}

# Port declarations of a netlist's module, as {direction range name}
proc module_ports {path module} {
    set channel [open $path]
    set head ""
    set closed 0
    while {[gets $channel line] >= 0} {
        if {$closed && ![regexp {^\s*((input|output|inout)\M.*)?$} $line]} {
            break
        }
        append head $line\n
        if {[string first ");" $line] >= 0} {
            set closed 1
        }
    }
    close $channel
    if {![regexp "^module\\s+$module\\s*\\(" $head]} {
        stop "$path does not begin with module $module"
    }
    set ports {}
    foreach {whole direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+?)\s*;} $head] {
        lappend ports [list $direction $range $name]
    }
    if {![llength $ports]} {
        stop "no port declarations in the head of $path"
    }
    return $ports
}

# Check that an SDC stands alone, and that every exception in it has a
# comment in its block
proc sdc_text_checks {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set commented 0
    set exceptions 0
    foreach line $lines {
        if {[string trim $line] eq ""} {
            set commented 0
            continue
        }
        if {[regexp {^\s*#} $line]} {
            set commented 1
            continue
        }
        if {[regexp {^\s*source\M|reference_pin|at_mean_arrival|mean_clock_arrival} $line]} {
            miss "[file tail $path] does not stand alone: $line"
        }
        if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)\M} $line -> command]} {
            incr exceptions
            if {!$commented} {
                miss "[file tail $path] gives no reason for: $line"
            }
        }
    }
    return $exceptions
}

# Count the objects that each query of the SDC fails to match, pattern by
# pattern, while it is read
set unmatched {}
proc watch_queries {} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::handoff_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set flags {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set arg [lindex $args $index]
                if {$arg in {-filter -of_objects}} {
                    lappend flags $arg [lindex $args [incr index]]
                } elseif {[string match -* $arg]} {
                    lappend flags $arg
                } else {
                    lappend patterns {*}$arg
                }
            }
            foreach pattern $patterns {
                if {![llength [::handoff_QUERY -quiet {*}$flags $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
            return [::handoff_QUERY -quiet {*}$args]
        }]
    }
}

proc worst_slack {delay} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

if {$session eq "views"} {
    # Abstract: outline, pins on their edges, and at the top the M7 bands
    set lef $dir/$level.lef
    set lib $dir/${level}_$corner.lib
    set netlist $dir/$level.v
    set sdc $dir/$level.func.$corner.sdc
    need $lef $lib $netlist $sdc
    say "$level $corner: reading [file tail $lef] and [file tail $lib]"
    read_lef $tech_lef
    if {[catch {read_lef $lef} message]} {
        stop "[file tail $lef] does not read: $message"
    }
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        stop "[file tail $lef] has no macro $level"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    row size $width $height
    set lef_pins {}
    set pin_boxes {}
    set edges [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            row supply [$mterm getName] [llength [$mterm getMPins]]
            continue
        }
        lappend lef_pins [$mterm getName]
        set sides {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set x1 [expr {double([$box xMin]) / $dbu}]
                set y1 [expr {double([$box yMin]) / $dbu}]
                set x2 [expr {double([$box xMax]) / $dbu}]
                set y2 [expr {double([$box yMax]) / $dbu}]
                if {$y1 <= 0.0} { lappend sides bottom }
                if {$x1 <= 0.0} { lappend sides left }
                if {$y2 >= $height} { lappend sides top }
                if {$x2 >= $width} { lappend sides right }
                lappend pin_boxes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
            }
        }
        dict set edges [$mterm getName] [lsort -unique $sides]
    }
    say [format "%s %s: %.3f x %.3f um, %d signal pins" $level $corner $width $height [llength $lef_pins]]

    # Each signal pin lies on the edge that the floorplan gives it
    set expected [dict create]
    if {[dict get $settings level_kind] eq "top"} {
        foreach name $lef_pins {
            set side ""
            foreach {ports edge} [list [dict get $settings south_ports] bottom [dict get $settings west_ports] left] {
                foreach pattern $ports {
                    if {$side eq "" && [string match $pattern $name]} {
                        set side $edge
                    }
                }
            }
            dict set expected $name $side
        }
    } else {
        foreach name $lef_pins {
            dict set expected $name [dict get $settings port_edge]
        }
    }
    set placed [dict create]
    foreach name $lef_pins {
        set side [dict get $expected $name]
        if {$side eq "" || $side ni [dict get $edges $name]} {
            miss "pin $name lies on [expr {[llength [dict get $edges $name]] ? [join [dict get $edges $name] {, }] : {no edge}}], not on the [expr {$side eq {} ? {edge of any port pattern} : "$side edge"}]"
        } else {
            dict incr placed $side
        }
    }
    dict for {side count} $placed {
        say "$level $corner: $count pins on the $side edge"
        row pins $side $count
    }

    # The top leaves M7 open over the chip's bands, and closes the rest
    if {[dict get $settings level_kind] eq "top"} {
        set bands {}
        set start [expr {$m7_band_offset - ceil($m7_band_offset / $m7_band_pitch) * $m7_band_pitch}]
        for {set x $start} {$x < $width} {set x [expr {$x + $m7_band_pitch}]} {
            set low [expr {round(max(0.0, $x) * $dbu)}]
            set high [expr {round(min($width, $x + $m7_band_width) * $dbu)}]
            if {$high > $low} {
                lappend bands [list $low $high]
            }
        }
        set band_shapes 0
        set closed 0.0
        set shapes [concat [lmap box [$master getObstructions] {list obstruction [[$box getTechLayer] getName] \
            [$box xMin] [$box xMax] [expr {double([$box yMax] - [$box yMin]) / $dbu}]}] \
            [lmap pin $pin_boxes {list "pin [lindex $pin 0]" {*}[lrange $pin 1 3] 0}]]
        foreach shape $shapes {
            lassign $shape kind layer x1 x2 dy
            if {$layer ne $m7_band_layer} {
                continue
            }
            set closed [expr {$closed + double($x2 - $x1) / $dbu * $dy}]
            foreach band $bands {
                lassign $band low high
                if {$x1 < $high && $x2 > $low} {
                    incr band_shapes
                    miss [format "%s on %s at x %.3f to %.3f um lies in the band %.2f to %.2f um" $kind $layer \
                        [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
                }
            }
        }
        set share [expr {100.0 * $closed / ($width * $height)}]
        say [format "%s %s: %d %s bands of %.2f um checked, %.1f%% of the area closed on %s" \
            $level $corner [llength $bands] $m7_band_layer $m7_band_width $share $m7_band_layer]
        row bands [llength $bands] $band_shapes
        if {$closed <= 0.0} {
            miss "the abstract closes no $m7_band_layer area, so the top's own $m7_band_layer wires are open to the chip"
        }
    }

    # Timing model at this corner alone, beside the kit's cells for the
    # drivers that the constraints name
    read_corner $corner
    if {[catch {read_liberty $lib} message]} {
        stop "[file tail $lib] does not read: $message"
    }
    set lib_cell [get_lib_cells -quiet */$level]
    if {![llength $lib_cell]} {
        stop "[file tail $lib] has no cell $level"
    }
    set library [get_property $lib_cell library]
    set lib_pins [lmap pin [get_lib_pins -of_objects $lib_cell] {get_name $pin}]
    set lib_pins [lsort -unique [lmap pin $lib_pins {expr {$pin in {VDD VSS} ? [continue] : $pin}}]]
    set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    if {[llength $only_lef] || [llength $only_lib]} {
        miss "LEF and Liberty disagree: [llength $only_lef] pins only in the LEF ([lrange $only_lef 0 3]), [llength $only_lib] only in the Liberty ([lrange $only_lib 0 3])"
    }
    row lib_pins [llength $lib_pins]

    # The library's operating point is this corner's
    set channel [open $lib]
    set head [read $channel 4000]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
        stop "no nom_voltage or nom_temperature in the head of [file tail $lib]"
    }
    if {abs($voltage - $corner_voltage($corner)) > 1e-6 || abs($temperature - $corner_temperature($corner)) > 1e-6} {
        miss "[file tail $lib] is set at $voltage V and $temperature C, not at $corner's $corner_voltage($corner) V and $corner_temperature($corner) C"
    }

    # Time the model in a wrapper with the hand-off constraints
    set wrapper [file rootname $out].wrapper.v
    set channel [open $wrapper w]
    set ports [module_ports $netlist $level]
    puts $channel "module handoff_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  $level u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    if {[catch {link_design handoff_wrapper} message]} {
        stop "the wrapper of $level does not link to [file tail $lib]: $message"
    }
    if {[catch {read_sdc $sdc} message]} {
        stop "[file tail $sdc] does not apply to the model: $message"
    }
    set setup [worst_slack max]
    set hold [worst_slack min]
    if {$setup eq "" || $hold eq ""} {
        miss "the model of $level times no path at $corner"
        finish ""
    }

    # Latest output of the model, which orders the corners
    set latest ""
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set arrival [get_property $path arrival]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    if {$latest eq ""} {
        miss "no output of the $level model is timed at $corner"
        finish ""
    }
    row setup $setup
    row hold $hold
    row output_arrival $latest
    say [format "%s %s: model timed, worst setup %.1f ps and hold %.1f ps (not judged), latest output %.1f ps" $level $corner $setup $hold $latest]
    finish "[file tail $lef] and [file tail $lib] read and timed"
}

if {$session eq "netlist"} {
    # Netlist, parasitics and constraints of one corner and mode
    set netlist $dir/$level.v
    set spef $dir/${level}_$corner.spef
    set sdc $dir/$level.$mode.$corner.sdc
    need $netlist $spef $sdc
    say "$level $corner $mode: reading [file tail $netlist], [file tail $spef] and [file tail $sdc]"
    set start [clock seconds]
    read_corner $corner
    if {$level eq "rxe_top"} {
        read_partition_views $corner
    }
    read_verilog $netlist
    if {[catch {link_design $level} message]} {
        stop "[file tail $netlist] does not link: $message"
    }

    set exceptions [sdc_text_checks $sdc]
    watch_queries
    set clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        stop "[file tail $sdc] does not apply: $message"
    }
    row exceptions $exceptions
    row unmatched [llength $unmatched]
    foreach query [lrange $unmatched 0 9] {
        miss "[file tail $sdc] matches nothing with $query"
    }
    say "$level $corner $mode: [file tail $sdc] applied, $exceptions exceptions, [llength $unmatched] queries without a match"

    if {[catch {read_spef $spef} message]} {
        stop "[file tail $spef] does not read: $message"
    }
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        stop "the annotation report of [file tail $spef] has no count of unannotated drivers: [string range $text 0 200]"
    }
    set partial 0
    regexp {Found (\d+) partially unannotated drivers} $text -> partial

    # A driver whose net has no load has no wire to extract, and is counted
    # apart; every other unannotated driver is a miss
    set section [lindex [regexp -inline {Found \d+ unannotated drivers\.\n((?:[ \t]+\S+\n?)*)} $text] 1]
    set names [regexp -all -inline {\S+} $section]
    if {[llength $names] != $count} {
        stop "the annotation report of [file tail $spef] counts $count unannotated drivers and lists [llength $names]"
    }
    set unloaded 0
    set unannotated {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1} {
            lappend unannotated $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
            incr unloaded
        } else {
            lappend unannotated $name
        }
    }
    row unloaded_drivers $unloaded
    row unannotated [llength $unannotated]
    row partially_unannotated $partial
    if {[llength $unannotated] || $partial} {
        miss "[file tail $spef] leaves [llength $unannotated] loaded drivers unannotated and $partial partly annotated: [join [lrange $unannotated 0 4] {, }]"
    }
    say "$level $corner $mode: [file tail $spef] read, [llength $unannotated] unannotated and $partial partly annotated drivers, $unloaded drivers without a load"

    # Every endpoint is timed. An endpoint that only a reset port reaches has
    # no clocked arrival, so check_setup lists it, and its one check is the
    # set_max_delay from that port.
    with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
    set open_endpoints {}
    set bounded 0
    set heading ""
    foreach line [split $setup_text \n] {
        if {[regexp {^Warning: (.*)$} $line -> heading] || [string trim $line] eq ""} {
            continue
        }

        # Skip the timer's notes on the partition models
        if {[regexp {^\[(WARNING|INFO) STA-\d+\]} $line]} {
            continue
        }
        if {![regexp {^\s+(\S+)$} $line -> item] || ![string match "*unconstrained endpoints*" $heading]} {
            stop "check_setup gave a line that this check can't read: $line"
        }
        set pin [get_pins -quiet $item]
        if {![llength $pin]} {
            set pin [get_ports -quiet $item]
        }
        set paths {}
        if {[llength $pin] == 1} {
            set paths [find_timing_paths -from [all_inputs] -to $pin -path_delay max -sort_by_slack]
        }
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e30} {
            incr bounded
        } else {
            lappend open_endpoints $item
        }
    }
    row unconstrained [llength $open_endpoints]
    row bounded_from_ports $bounded
    if {[llength $open_endpoints]} {
        miss "$level $corner $mode: [llength $open_endpoints] unconstrained endpoints: [join [lrange $open_endpoints 0 4] {, }]"
    }

    # Worst slack over all paths and over the port paths, which rest on the
    # port clocks' latency; a negative slack is a miss
    set figures {}
    foreach {name delay from to} [list setup max {} {} hold min {} {} \
        input_setup max [all_inputs] {} input_hold min [all_inputs] {} \
        output_setup max {} [all_outputs] output_hold min {} [all_outputs]] {
        set ends {}
        if {$from ne ""} {
            lappend ends -from $from
        }
        if {$to ne ""} {
            lappend ends -to $to
        }
        set paths [find_timing_paths -path_delay $delay -sort_by_slack {*}$ends]
        if {![llength $paths]} {
            miss "$level times no [string map {_ " "} $name] path in $mode at $corner"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set startpoint [get_full_name [get_property $path startpoint]]
        set endpoint [get_full_name [get_property $path endpoint]]
        row $name $slack $startpoint $endpoint
        dict set figures $name $slack
        say [format "%s %s %s: worst %s slack %.1f ps, %s to %s" $level $corner $mode [string map {_ " "} $name] \
            $slack $startpoint $endpoint]

        # Keep the path of a miss for the reader
        if {$slack < 0} {
            miss [format "%s %s %s: %s slack %.1f ps from %s to %s" $level $corner $mode [string map {_ " "} $name] \
                $slack $startpoint $endpoint]
            with_output_to_variable report {report_checks -path_delay $delay {*}$ends -format full_clock_expanded -digits 1}
            set channel [open [file rootname $out].$name.rpt w]
            puts $channel $report
            close $channel
        }
    }
    if {![dict exists $figures setup] || ![dict exists $figures hold]} {
        finish ""
    }
    say [format "%s %s %s: worst setup %.1f ps and hold %.1f ps, %d endpoints bounded from reset ports alone, in %d s" \
        $level $corner $mode [dict get $figures setup] [dict get $figures hold] $bounded [expr {[clock seconds] - $start}]]
    finish "[file tail $spef] fully annotated, [file tail $sdc] matched on [file tail $netlist], no negative slack"
}

if {$session eq "reference"} {
    # The same netlist and SPEF on the project's own constraints, whose port
    # budgets count from the register nearest the mean clock arrival, as
    # sign-off's do. The port slacks are figures to compare, not judged.
    set netlist $dir/$level.v
    set spef $dir/${level}_$corner.spef
    set sdc [env_value CONSTRAINTS_DIR]/$level.$mode.sdc
    need $netlist $spef $sdc
    say "$level $corner $mode: reading [file tail $netlist] and [file tail $spef] with constraints/[file tail $sdc]"
    set start [clock seconds]
    read_corner $corner
    if {$level eq "rxe_top"} {
        read_partition_views $corner
    }
    read_verilog $netlist
    if {[catch {link_design $level} message]} {
        stop "[file tail $netlist] does not link: $message"
    }

    # Read the SPEF again after the constraints, because the reference
    # register is chosen on the arrivals that the constraints first ask for
    # and the loads they set reach the timer only through a new SPEF
    read_spef $spef
    set clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        stop "constraints/[file tail $sdc] does not apply: $message"
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    read_spef $spef

    foreach {name delay from to} [list input_setup max [all_inputs] {} input_hold min [all_inputs] {} \
        output_setup max {} [all_outputs] output_hold min {} [all_outputs]] {
        set ends [expr {$from ne "" ? [list -from $from] : [list -to $to]}]
        set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack {*}$ends] 0]
        if {$path eq ""} {
            miss "$level times no [string map {_ " "} $name] path on its own constraints in $mode at $corner"
            continue
        }
        set slack [get_property $path slack]
        set startpoint [get_full_name [get_property $path startpoint]]
        set endpoint [get_full_name [get_property $path endpoint]]
        row $name $slack $startpoint $endpoint
        say [format "%s %s %s: worst %s slack %.1f ps on its own constraints, %s to %s" $level $corner $mode \
            [string map {_ " "} $name] $slack $startpoint $endpoint]
    }
    say "$level $corner $mode: timed on its own constraints in [expr {[clock seconds] - $start}] s"
    finish "[file tail $netlist] timed on constraints/[file tail $sdc] for comparison"
}

if {$session eq "physical"} {
    # Netlist with physical cells, linked to every LEF
    set netlist $dir/$level.physical.v
    need $netlist
    say "$level: reading [file tail $netlist]"
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_corner $corner
    if {$level eq "rxe_top"} {
        read_partition_views $corner 1
    }
    read_verilog $netlist
    if {[catch {link_design $level} message]} {
        stop "[file tail $netlist] does not link: $message"
    }
    set physical 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr total
        if {[physical_only [$inst getMaster]]} {
            incr physical
        }
    }
    row instances $total
    row physical $physical
    if {!$physical} {
        miss "[file tail $netlist] holds no fill, tap or decap"
    }
    say "$level: [file tail $netlist] links, $total instances, $physical of them physical only"
    finish "[file tail $netlist] links with $physical physical cells"
}

stop "no session $session"
