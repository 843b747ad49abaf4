# Hand-off netlist and abstract of a level

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] rectangles.tcl]

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_technology
read_db $level_dir/final.odb

# Write the netlist with fill, taps and decaps and their supply pins
step "writing the netlist with physical cells"
write_verilog -include_pwr_gnd $handoff_dir/$level.physical.v
set physical 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" && [[$inst getMaster] getType] ne "BLOCK"} {
        incr physical
    }
}
puts "handoff: [llength [[block] getInsts]] instances, $physical of them physical only"

proc format_rect {rect} {
    return [join [lmap value $rect {regsub {\.?0+$} [format %.3f $value] {}}] { }]
}

# Finish the top's abstract for the chip. The abstract writer closes the
# block's inner area on every layer that it uses, the chip's M7 bands
# included, and gives each supply a single M9 strap as its pin. Open the
# bands, where the chip routes its own wires, and give each supply every
# strap of its pin layer, where the chip's bumps land.
proc finish_abstract {source out bands supplies} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set obs_start [string first "  OBS\n" $text]
    set obs_end [string first "  END\n" $text $obs_start]
    if {$obs_start < 0 || $obs_end < 0} {
        error "$source has no obstructions"
    }

    # Windows to clear in the obstructions, by layer
    set windows [dict create]
    foreach band $bands {
        dict lappend windows $::m7_band_layer $band
    }
    dict for {net rects} $supplies {
        foreach rect $rects {
            dict lappend windows $::grid_pin_layer $rect
        }
    }

    # No pin may lie in a band
    set layer ""
    foreach line [split [string range $text 0 $obs_start] \n] {
        if {[regexp {LAYER (\S+) ;} $line -> layer]} {
            continue
        }
        if {$layer eq $::m7_band_layer && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            foreach band $bands {
                if {[overlaps [list $x1 $y1 $x2 $y2] $band]} {
                    error "a $layer pin shape at x $x1 to $x2 um lies in the band from [lindex $band 0] to [lindex $band 2] um"
                }
            }
        }
    }

    set obs_text "  OBS\n"
    set layer ""
    set cut [dict create]
    foreach line [lrange [split [string range $text $obs_start [expr {$obs_end - 1}]] \n] 1 end] {
        if {[regexp {LAYER (\S+) ;} $line -> layer] || ![dict exists $windows $layer]
                || ![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            if {[string trim $line] ne ""} {
                append obs_text $line\n
            }
            continue
        }
        set pieces [list [list $x1 $y1 $x2 $y2]]
        foreach window [dict get $windows $layer] {
            set kept {}
            foreach piece $pieces {
                if {[overlaps $piece $window]} {
                    dict incr cut $layer
                }
                lappend kept {*}[subtract $piece $window]
            }
            set pieces $kept
        }
        foreach piece $pieces {
            append obs_text "     RECT  [format_rect $piece] ;\n"
        }
    }
    set text [string replace $text $obs_start [expr {$obs_end - 1}] $obs_text]

    # Give each supply its straps
    dict for {net rects} $supplies {
        set pin_at [string first "  PIN $net\n" $text]
        set port_end [string first "    END\n" $text $pin_at]
        if {$pin_at < 0 || $port_end < 0} {
            error "$source has no pin $net"
        }
        set port_start [expr {[string first "    PORT\n" $text $pin_at] + [string length "    PORT\n"]}]
        set straps [lmap rect $rects {format_rect $rect}]
        set shapes "      LAYER $::grid_pin_layer ;\n"
        foreach strap $straps {
            append shapes "        RECT  $strap ;\n"
        }
        set layer ""
        foreach line [split [string range $text $port_start [expr {$port_end - 1}]] \n] {
            if {[regexp {LAYER (\S+) ;} $line -> layer]} {
                continue
            }
            if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]
                    && !($layer eq $::grid_pin_layer && [format_rect [list $x1 $y1 $x2 $y2]] in $straps)} {
                append shapes "      LAYER $layer ;\n        RECT  [format_rect [list $x1 $y1 $x2 $y2]] ;\n"
            }
        }
        set text [string range $text 0 [expr {$port_start - 1}]]$shapes[string range $text $port_end end]
        puts "handoff: $net takes [llength $rects] $::grid_pin_layer straps as its pin"
    }

    set note [format "# %s is open over the chip's %d reserved bands, %.2f um wide on a %.2f um pitch from x = %.2f um\n" \
        $::m7_band_layer [llength $bands] $::m7_band_width $::m7_band_pitch $::m7_band_offset]
    set channel [open $out w]
    puts -nonewline $channel $note$text
    close $channel
    dict for {layer count} $cut {
        puts "handoff: $count $layer obstructions cut"
    }
}

if {$level_kind eq "top"} {
    step "opening the M7 bands and the supply straps in the abstract"
    set die [[block] getDieArea]
    set height [to_um [$die dy]]
    set bands [lmap band [m7_bands [to_um [$die dx]]] {list [lindex $band 1] 0.0 [lindex $band 2] $height}]
    set supplies [dict create]
    foreach name [list $power_net $ground_net] {
        set net [[block] findNet $name]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $grid_pin_layer} {
                    set rect [list [expr {[to_um [$box xMin]] - [to_um [$die xMin]]}] [expr {[to_um [$box yMin]] - [to_um [$die yMin]]}] \
                        [expr {[to_um [$box xMax]] - [to_um [$die xMin]]}] [expr {[to_um [$box yMax]] - [to_um [$die yMin]]}]]
                    dict lappend supplies $name $rect
                }
            }
        }
        if {![dict exists $supplies $name]} {
            error "$name has no $grid_pin_layer strap"
        }
    }
    finish_abstract $::env(ABSTRACT) $handoff_dir/$level.lef $bands $supplies
}
