# Fill, final database and netlist

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
open_stage $::env(ROUTED_STAGE) $timing_corners
bar_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layer_range
read_spef $level_dir/$::env(ROUTED_STAGE).spef

# Repair setup and hold that the extracted wires miss, and route the
# changed nets again, since global routes foretold hold less well than setup
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_worst < 0 || $hold_worst < $routed_hold_margin} {
    step [format "repairing the extracted wires, worst setup %.1f, worst hold %.1f" $setup_worst $hold_worst]
    global_route -start_incremental
    if {$setup_worst < 0} {
        repair_timing -setup -setup_margin 0
    }
    unset_dont_use [hold_cells]
    repair_timing -hold -hold_margin $routed_hold_margin
    bar_cells
    detailed_placement
    global_route -end_incremental
    set violations $level_dir/reports/final.drc.rpt
    file delete $violations
    detailed_route -output_drc $violations -droute_end_iter $route_end_iterations -verbose 1 \
        {*}$detailed_route_tool_options
    set markers [marker_count $violations]
    puts "detailed route: $markers violations after the repair"
    report_hold_cells final
    if {$markers > $route_violation_limit} {
        error "routing the repair leaves $markers violations: read $violations"
    }
}

# Fill every gap in the rows. A filler must match the implant of the cells
# beside it, so each listed filler is taken in every Vt. The placement
# blockages go first: the strips kept free beside the memories need fill
# like any gap, or their rows' wells lose the taps beyond them.
step "filling the rows"
foreach blockage [[block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
set fill_cells [lmap cell [concat {*}[read_cell_list fill]] {regsub {_[A-Z]+$} $cell {_*}}]
filler_placement $fill_cells
global_connect
check_placement

# Write the netlist without fill and taps, then the database and the DEF
# before extraction, which drops the router's patches
step "writing the final netlist"
set physical_cells {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        lappend physical_cells [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $level_dir/final.v
report_design_area
save_stage final 1

# Write the chip's reserved M7 bands over the top, which its GDS must leave
# empty, vias included
set out [open $level_dir/keep_out.txt w]
if {$level_kind eq "top"} {
    set die [[block] getDieArea]
    foreach band [m7_bands [to_um [$die dx]]] {
        lassign $band kind low high
        puts $out [format "%s %.3f %.3f %.3f %.3f" $m7_band_layer $low 0.0 $high [to_um [$die dy]]]
    }
}
close $out

step "extracting the routed wires"
extract_routed final
report_corner_timing final
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/final.electrical.rpt
