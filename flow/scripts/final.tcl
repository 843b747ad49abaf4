# Fill, final database and netlist

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
open_stage route $timing_corners

# Fill every gap in the rows. A filler must match the implant of the cells
# beside it, so each listed filler is taken in every Vt.
step "filling the rows"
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

step "extracting the routed wires"
extract_routed final
report_corner_timing final
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/final.electrical.rpt
