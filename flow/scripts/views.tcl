# Abstract and timing model of a partition at one corner

source [file join [file dirname [info script]] common.tcl]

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

if {$corner_role($corner) eq "slow"} {
    step "writing the abstract"
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
