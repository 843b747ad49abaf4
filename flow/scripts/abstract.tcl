# Placeholder abstract of a partition

source [file join [file dirname [info script]] common.tcl]

open_stage placed
estimate_parasitics -placement

set out_dir $level_dir/abstract
file mkdir $out_dir

proc prepend {path text} {
    set channel [open $path]
    set body [read $channel]
    close $channel
    set channel [open $path w]
    puts -nonewline $channel $text
    puts -nonewline $channel $body
    close $channel
}

# Write the outline, pins and supply pins as a LEF abstract
step "writing the placeholder LEF"
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
prepend $out_dir/$level.lef "# Placeholder abstract of $level from its placed database, a build\n# intermediate that the routed block's abstract replaces\n"

# Write the slow-corner timing of the placed partition
step "writing the placeholder timing model"
write_timing_model -library_name ${level}_placeholder -cell_name $level $out_dir/$level.lib
prepend $out_dir/$level.lib "/* Placeholder timing of $level at the slow corner, from placement\n   estimates; a build intermediate that the routed block's views replace */\n"
puts "wrote $out_dir/$level.lef and $out_dir/$level.lib"
