# Layout picture

set level_dir $::env(LEVEL_DIR)
set stage $::env(STAGE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    read_lef $lef
}
read_def $level_dir/$stage.def

# Show cells, macros and pins, without tracks, rails and taps. Only the
# power picture shows the grid, and only the floorplan the M7 bands.
set hidden {Tracks/* Layers/M1 Layers/M2 Layers/V1 Layers/V2 Instances/Physical/*}
if {$stage ne "power"} {
    lappend hidden Nets/Power Nets/Ground
}
if {$stage ne "floorplan"} {
    lappend hidden Blockages/Routing
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $level_dir/$stage.png
puts "wrote $level_dir/$stage.png"
