# Spoilt copies of routed layouts

set case $::env(CASE)
set source $::env(SOURCE)
set out $::env(OUT)
file mkdir [file dirname $out]
source $::env(TECH_TCL)

proc spoil {text} {
    puts "spoil_layout: $::case: $text"
}

if {[file extension $source] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
        read_lef $lef
    }
    read_def $source
} else {
    read_db $source
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Find a cell's twin in another Vt
proc twin {master suffix} {
    set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_$suffix]
    return [$::db findMaster $name]
}

switch $case {
    over_utilized {
        # Halve the core, rows and all
        set core [$block getCoreArea]
        set middle [expr {([$core yMin] + [$core yMax]) / 2}]
        set removed 0
        foreach row [$block getRows] {
            if {[[$row getBBox] yMax] > $middle} {
                odb::dbRow_destroy $row
                incr removed
            }
        }
        $block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] $middle]
        spoil "core cut at y = [expr {$middle / double($dbu)}] um, $removed rows removed"
    }
    slvt_cells {
        # Swap logic cells to SLVT until two in five are
        set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}}]
        set aim [expr {int(0.4 * [llength $cells])}]
        set swapped 0
        foreach inst $cells {
            if {$swapped >= $aim} {
                break
            }
            set master [twin [$inst getMaster] SL]
            if {$master ne "NULL" && $master ne [$inst getMaster] && [$inst swapMaster $master]} {
                incr swapped
            }
        }
        spoil "$swapped of [llength $cells] cells swapped to SLVT"
    }
    clock_buffer {
        # Swap one clock tree buffer to RVT
        foreach inst [$block getInsts] {
            if {[string match clkbuf_* [$inst getName]]} {
                set master [twin [$inst getMaster] R]
                if {$master ne "NULL" && [$inst swapMaster $master]} {
                    spoil "[$inst getName] is now [$master getName]"
                    break
                }
            }
        }
    }
    channels {
        # Widen one channel and put a cell in another
        set partition [$block findInst u_engine1]
        $partition setPlacementStatus PLACED
        lassign [$partition getLocation] x y
        $partition setLocation [expr {$x + 4 * $dbu}] $y
        set left [[$block findInst u_engine5] getBBox]
        set right [[$block findInst u_engine6] getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE"} {
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {([$left xMax] + [$right xMin]) / 2}] [expr {([$left yMin] + [$left yMax]) / 2}]
                spoil "u_engine1 moved 4 um east, [$inst getName] put between u_engine5 and u_engine6"
                break
            }
        }
    }
    m7_shapes {
        # Draw a strap, a wire and a pin in the fourth band
        set layer [[$db getTech] findLayer $m7_band_layer]
        set low [expr {round(($m7_band_offset + 3 * $m7_band_pitch + 2.0) * $dbu)}]
        set high [expr {$low + round(0.544 * $dbu)}]
        set top [[$block getDieArea] yMax]
        set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $swire $layer $low 0 $high $top STRIPE
        set net [odb::dbNet_create $block band_probe]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $layer ROUTED
        $encoder addPoint [expr {$low + 2 * $dbu}] [expr {10 * $dbu}]
        $encoder addPoint [expr {$low + 2 * $dbu}] [expr {40 * $dbu}]
        $encoder end
        set bterm [odb::dbBTerm_create $net band_probe]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {$low + 4 * $dbu}] 0 [expr {$low + 4 * $dbu + 64}] 500
        $pin setPlacementStatus PLACED
        spoil "VDD strap, wire and pin on M7 at x = [expr {$low / double($dbu)}] um"
    }
    default {
        error "spoil_layout: no case $case"
    }
}

if {[file extension $out] eq ".def"} {
    write_def $out
} else {
    write_db $out
}
spoil "wrote $out"
