# Global and detailed routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] partition_clock.tcl]

# Time the ports against the built tree from the first reading of the SDC
set clock_tree_built 1
open_stage cts $timing_corners
bar_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layer_range
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment

# Take all capacity of the horizontal layers over the partitions. Their
# abstracts open a strip along the edge that the pins need, and global routes
# that ran along that strip overflowed its gcells of one track.
if {$level_kind eq "top"} {
    set horizontal [lmap name $routing_layers {
        expr {$layer_direction($name) eq "horizontal" && [lsearch $routing_layers $name] >= [lsearch $routing_layers $min_signal_layer]
            && [lsearch $routing_layers $name] <= [lsearch $routing_layers $max_signal_layer] ? $name : [continue]}
    }]
    foreach inst [insts_matching * BLOCK] {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        set box [$inst getBBox]
        set region [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
        foreach layer $horizontal {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
    }
}

# Gcell edges over the capacity that global routing was given, and over
# all their tracks
proc overflow {report} {
    set reserve 0
    set full 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach {whole capacity usage} [regexp -all -inline -line {capacity:(\d+) usage:(\d+)} [read $channel]] {
            incr reserve
            if {$usage > $capacity / (1.0 - $::route_adjustment)} {
                incr full
            }
        }
        close $channel
    }
    return [list $reserve $full]
}

step "global routing"
set congestion $level_dir/reports/groute.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
puts [format "global route: %d gcell edges into the reserve, %d over all tracks" {*}[overflow $congestion]]

# Repair against the global routes, and route the changes again
step "repairing timing on the global routes"
estimate_parasitics -global_routing
report_corner_timing groute_before
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $groute_setup_margin
unset_dont_use [hold_cells]
repair_timing -hold -hold_margin $hold_margin
bar_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

# Foretell the partitions' clock offsets on the global routes
if {$level_kind eq "top"} {
    read_partition_latency
    report_partition_offsets groute [lindex $timing_corners [lsearch -exact [lmap name $timing_corners {set corner_role($name)}] slow]]
}

# Check antennas on the global routes, and bridge what the rules find
step "checking antennas"
set antenna_violations [check_antennas -report_file $level_dir/reports/groute.antenna.rpt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only -ratio_margin $antenna_margin
    set antenna_violations [check_antennas -report_file $level_dir/reports/groute.antenna.rpt]
}
puts "antenna violations on the global routes: $antenna_violations"

# Judge the global routes before detailed routing
lassign [overflow $congestion] reserve overflow
report_hold_cells groute
report_design_area
report_corner_timing groute
save_stage groute 1
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "global route: %d gcell edges into the reserve, %d over all tracks, worst setup slack %.1f" \
    $reserve $overflow $wns]
if {$overflow > $route_overflow_limit || $wns < $groute_wns_limit || $antenna_violations > 0} {
    error [format "global routing leaves %d gcell edges over all tracks, WNS %.1f and %d antenna violations:\
        read %s and the timing report before detailed routing" $overflow $wns $antenna_violations $congestion]
}

step "detailed routing"
set violations $level_dir/reports/route.drc.rpt
file delete $violations
detailed_route -output_drc $violations -droute_end_iter $route_end_iterations -verbose 1 \
    {*}$detailed_route_tool_options
set markers [marker_count $violations]
puts "detailed route: $markers violations"

set antenna_violations [check_antennas -report_file $level_dir/reports/route.antenna.rpt]
puts "antenna violations after detailed routing: $antenna_violations"

# Save before extraction, which drops the router's patches
report_design_area
save_stage route 1

step "extracting the routed wires"
extract_routed route
report_corner_timing route
report_hold_cells route
if {$markers > $route_violation_limit} {
    error "detailed routing leaves $markers violations: read $violations"
}
