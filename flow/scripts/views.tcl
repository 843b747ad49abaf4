# Abstract and timing model of a partition at one corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] rectangles.tcl]

# Load this corner alone, so that the model takes its own clock-to-output
# delays rather than those of another corner
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set clock_tree_built 1
read_technology [list $corner]
read_db $level_dir/final.odb
read_timing_setup
read_spef $level_dir/final.spef

step "writing the timing model at $corner"
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
report_clock_latency -digits 1

# Write the mean clock arrival at the registers behind each clock port. The
# top balances it against its own registers, since the model's clock tree
# paths give only the first and the last register.
set lines [list "# Mean register clock latency of $level at $corner from its final database,\
    written by flow/scripts/views.tcl; do not edit"]
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_name $lib_cell] in $macros || [get_property $lib_cell is_clock_gate]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set port [get_name [get_property $clock sources]]
    set latency [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    lappend lines [format "set partition_clock_latency(%s,%s) %.1f" $port $corner $latency]
    puts [format "  %s: mean latency %.1f ps over %d registers" $port $latency [llength $arrivals]]
}
set channel [open $view_dir/${level}_${corner}_clocks.tcl w]
puts $channel [join $lines \n]
close $channel

proc touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Hand each signal pin the obstruction metal that touches it, which is the
# pin's own net, and keep the rest of the obstructions a spacing away from
# the pin. The abstract writer puts that metal among the obstructions, where
# the top's router reads it as another net against the pin. The touching
# metal goes to the pin whole: cut at the spacing, its rest abutted the pin's
# new end as an obstruction, which breaks the M5 end-of-line keep-out.
proc clear_pins {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set obs_start [string first "  OBS\n" $text]
    set obs_end [string first "  END\n" $text $obs_start]
    if {$obs_start < 0 || $obs_end < 0} {
        error "$path has no obstructions to clear"
    }

    set windows {}
    foreach {whole name body} [regexp -all -inline {  PIN (\S+)\n(.*?)  END \1\n} $text] {
        if {[regexp {USE (POWER|GROUND)} $body]} {
            continue
        }
        set layer ""
        foreach line [split $body \n] {
            if {[regexp {LAYER (\S+) ;} $line -> layer]} {
                continue
            }
            if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
                set space [to_um [[[[ord::get_db] getTech] findLayer $layer] getSpacing]]
                lappend windows [list $name $layer [list $x1 $y1 $x2 $y2] \
                    [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]]
            }
        }
    }

    set obstructions {}
    set layer ""
    foreach line [split [string range $text $obs_start [expr {$obs_end - 1}]] \n] {
        if {[regexp {LAYER (\S+) ;} $line -> layer]} {
            continue
        }
        if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            lappend obstructions [list $layer [list $x1 $y1 $x2 $y2]]
        }
    }

    set added [dict create]
    set moved 0
    foreach window $windows {
        lassign $window name pin_layer pin keep
        set kept {}
        foreach obstruction $obstructions {
            lassign $obstruction layer rect
            if {$layer ne $pin_layer || ![overlaps $rect $keep]} {
                lappend kept $obstruction
                continue
            }
            if {[touches $rect $pin]} {
                dict lappend added $name [list $layer $rect]
                incr moved
                continue
            }
            foreach part [subtract $rect $keep] {
                lappend kept [list $layer $part]
            }
        }
        set obstructions $kept
    }

    set obs_text "  OBS\n"
    set current ""
    foreach obstruction [lsort -index 0 $obstructions] {
        lassign $obstruction layer rect
        if {$layer ne $current} {
            append obs_text "    LAYER $layer ;\n"
            set current $layer
        }
        append obs_text "     RECT  [join $rect { }] ;\n"
    }
    set text [string replace $text $obs_start [expr {$obs_end - 1}] $obs_text]
    dict for {name shapes} $added {
        set pin_at [string first "  PIN $name\n" $text]
        set port_end [string first "    END\n" $text $pin_at]
        set rects ""
        foreach shape $shapes {
            lassign $shape layer rect
            append rects "      LAYER $layer ;\n        RECT  [join $rect { }] ;\n"
        }
        set text [string range $text 0 [expr {$port_end - 1}]]$rects[string range $text $port_end end]
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "abstract: $moved obstruction shapes handed to [dict size $added] pins"
}

# Show the block's own cuts beside each signal pin as obstructions. The
# abstract carries metal only, so the next level's router would land a via
# on a pin next to the block's own via under it, closer than the cut spacing.
proc add_pin_cuts {path reach} {
    set tech [[ord::get_db] getTech]
    set margin [to_dbu $reach]
    set die [[block] getDieArea]
    set windows {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set bloated [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
                foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
                    if {$cut ne "NULL"} {
                        lappend windows [list [$cut getName] $bloated]
                    }
                }
            }
        }
    }

    # Collect every cut within reach of a pin, on the layers next to the pin
    set edge [expr {4 * $margin}]
    set cuts {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia]} {
                continue
            }
            lassign [$shape getViaXY] x y
            if {$x - [$die xMin] > $edge && [$die xMax] - $x > $edge &&
                $y - [$die yMin] > $edge && [$die yMax] - $y > $edge} {
                continue
            }
            foreach box [[$shape getTechVia] getBoxes] {
                if {[[$box getTechLayer] getType] ne "CUT"} {
                    continue
                }
                set name [[$box getTechLayer] getName]
                set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                foreach window $windows {
                    if {[lindex $window 0] eq $name && [touches $rect [lindex $window 1]]} {
                        dict set cuts [list $name $rect] 1
                        break
                    }
                }
            }
        }
    }
    if {[dict size $cuts] == 0} {
        error "$path: no cut found beside any signal pin"
    }

    set channel [open $path]
    set text [read $channel]
    close $channel
    set obs_at [string first "  OBS\n" $text]
    if {$obs_at < 0} {
        error "$path has no obstruction section"
    }
    set lines ""
    foreach entry [lsort [dict keys $cuts]] {
        lassign $entry name rect
        append lines "    LAYER $name ;\n     RECT  [join [lmap value $rect {format %.3f [to_um $value]}] { }] ;\n"
    }
    set at [expr {$obs_at + [string length "  OBS\n"]}]
    set text [string range $text 0 [expr {$at - 1}]]$lines[string range $text $at end]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "abstract: [dict size $cuts] cuts beside signal pins shown as obstructions"
}

# Repeat short rectangles along each supply pin that runs across the block.
# The top's drop analysis draws a block's current at the centre of each
# rectangle of its supply pins, which would be only the middle and the ends
# of these straps. The short pieces spread the draw along the pin, as the
# partition's cells spread it; the metal stays the same.
proc add_supply_pin_pieces {path layer step} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set die [[block] getDieArea]
    set span [to_um [$die dx]]
    set piece [to_um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    set added 0
    foreach net [list $::power_net $::ground_net] {
        set pin_at [string first "  PIN $net\n" $text]
        set pin_end [string first "  END $net\n" $text $pin_at]
        if {$pin_at < 0 || $pin_end < 0} {
            error "$path has no supply pin $net"
        }
        set body [string range $text $pin_at [expr {$pin_end - 1}]]
        set lines ""
        set current ""
        foreach line [split $body \n] {
            if {[regexp {^\s*LAYER (\S+) ;} $line whole name]} {
                set current $name
                continue
            }
            if {$current ne $layer || ![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line whole x1 y1 x2 y2]} {
                continue
            }
            if {$x2 - $x1 < $span / 2.0} {
                continue
            }
            for {set x [expr {$x1 + $step / 2.0}]} {$x + $piece <= $x2} {set x [expr {$x + $step}]} {
                append lines [format "      LAYER %s ;\n        RECT  %.3f %s %.3f %s ;\n" $layer $x $y1 [expr {$x + $piece}] $y2]
                incr added
            }
        }
        if {$lines eq ""} {
            error "$path: no $layer pin of $net runs across the block"
        }
        set port_end [string first "    END\n" $text $pin_at]
        set text [string range $text 0 [expr {$port_end - 1}]]$lines[string range $text $port_end end]
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "abstract: $added short rectangles along the $layer supply pins"
}

# Write the abstract with the metal as drawn, ungrown, so that the top's
# router sees the way into each pin
if {$corner_role($corner) eq "slow"} {
    step "writing the abstract"
    write_abstract_lef -bloat_factor 0 {*}$abstract_tool_options $view_dir/$level.lef
    clear_pins $view_dir/$level.lef
    add_pin_cuts $view_dir/$level.lef $pin_cut_reach
    if {$level_kind eq "partition"} {
        add_supply_pin_pieces $view_dir/$level.lef $grid_pin_layer $supply_pin_step
    }
}
