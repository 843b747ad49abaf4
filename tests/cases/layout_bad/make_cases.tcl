# Bad inputs of the placement stage

# Each case is a folder with the scan database and the constraints that the
# placement stage reads, one of them spoilt. cases.txt lists, a line each and
# separated by tabs, the case, its level, its constraints, the message that
# the stage must stop with and the item that its log must name.
set level $::env(LEVEL)
set source_dir $::env(LEVEL_DIR)
set case_dir $::env(CASE_DIR)
file mkdir $case_dir
set cases [open $case_dir/cases.txt a]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_db $source_dir/scan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "make_cases: no macro matches $pattern in $::source_dir/scan.odb"
}

# Write a case folder with the flow's constraints, the shared file passed
# through a list of line substitutions, each of which must hit
proc add_case {name edits message item} {
    set folder $::case_dir/$name
    file delete -force $folder
    file mkdir $folder
    set shared constraints/$::level.sdc
    set channel [open $shared]
    set text [read $channel]
    close $channel
    foreach {pattern replacement} $edits {
        if {![regsub -all -line $pattern $text $replacement text]} {
            error "make_cases: '$pattern' matches no line of $shared"
        }
    }
    set channel [open $folder/$::level.sdc w]
    puts -nonewline $channel $text
    close $channel
    file copy constraints/$::level.flow.sdc $folder/$::level.flow.sdc
    puts $::cases [join [list $name $::level $folder/$::level.flow.sdc $message $item] \t]
    puts "make_cases: $::level $name"
    return $folder
}

# A constraint case keeps the intact database
proc add_constraint_case {name edits message item} {
    file copy $::source_dir/scan.odb [add_case $name $edits $message $item]/scan.odb
}

# A layout case saves the database after an edit, which the undo script then
# takes back for the next case
proc add_layout_case {name edit undo message item} {
    set folder [add_case $name {} $message $item]
    uplevel #0 $edit
    write_db $folder/scan.odb
    uplevel #0 $undo
}

# Move a macro, which its fixed status would refuse
proc shift {inst dx dy} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
}

if {$level eq "rxe_engine"} {
    set mask [find_macro *g_memory*0*.u_mask.u_macro]
    set second_mask [find_macro *g_memory*1*.u_mask.u_macro]
    set third_mask [find_macro *g_memory*2*.u_mask.u_macro]
    set bank1 [find_macro *u_history.u_bank1.u_macro]
    set bank2 [find_macro *u_history.u_bank2.u_macro]
    set east_snapshot [find_macro *u_snapshot.g_memory*1*.u_macro]

    # Misspell a port in a constraint
    add_constraint_case bogus_port {{in_valid in_data} {in_vaild in_data}} \
        {a constraint of .* matches nothing} {port 'in_vaild' not found}

    # Drop the output delays of the core ports
    add_constraint_case no_output_delay {{^set_output_delay .* \$core_outputs$} {}} \
        {open constraint: } {^  open rec_valid \(There are [0-9]+ unconstrained endpoints\)}

    # Move a memory 1 nm off a 2 nm grid. The kit's grid is the database
    # unit, which no coordinate can miss, so the case coarsens the grid.
    set grid [$tech getManufacturingGrid]
    add_layout_case off_grid {
        $tech setManufacturingGrid 2
        shift $second_mask 1 0
    } {
        $tech setManufacturingGrid $grid
        shift $second_mask -1 0
    } {illegal macro: } {^  u_scanner\.u_class_lookup\.g_memory.*1.*\.u_mask\.u_macro at .* is off the 0\.002 um manufacturing grid}

    # Slide a history memory over its neighbour
    add_layout_case overlap {shift $bank1 [expr {-20 * $dbu}] 0} {shift $bank1 [expr {20 * $dbu}] 0} \
        {illegal macro: } {u_history\.u_bank[01]\.u_macro overlaps .*u_history\.u_bank[01]\.u_macro}

    # Push the east snapshot memory past the core edge
    add_layout_case outside_core {shift $east_snapshot [expr {5 * $dbu}] 0} {shift $east_snapshot [expr {-5 * $dbu}] 0} \
        {illegal macro: } {u_snapshot\.g_memory.*\.u_macro \(.*\) um reaches outside the core}

    # Free a memory for the placer
    add_layout_case not_fixed {$bank2 setPlacementStatus PLACED} {$bank2 setPlacementStatus FIRM} \
        {illegal macro: } {u_history\.u_bank2\.u_macro is PLACED, not fixed}

    # Tie a memory's ground pin to the power net
    add_layout_case ground_on_power {
        [$mask findITerm VSS] disconnect
        [$mask findITerm VSS] connect [$block findNet VDD]
    } {
        [$mask findITerm VSS] disconnect
        [$mask findITerm VSS] connect [$block findNet VSS]
    } {unconnected supply: } {u_mask\.u_macro/VSS is on VDD, a POWER net}

    # Cut the power vias over a memory, which leaves its pins off the grid.
    # No undo, so this case comes last.
    set box [$third_mask getBBox]
    add_layout_case grid_cut {
        foreach swire [[$block findNet VDD] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
                        && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    odb::dbSBox_destroy $shape
                }
            }
        }
    } {} {unconnected supply: net VDD is in pieces} {net VDD is in pieces, .*u_mask\.u_macro/VDD}
}

if {$level eq "rxe_top"} {
    set partition [find_macro u_engine1]

    # Drop the bound on the core reset, the only check of the partitions'
    # reset pins until their own views replace the placeholder
    add_constraint_case no_reset_bound {{^set_max_delay \$core_period .*core_rst_n\]$} {}} \
        {open constraint: } {^  open u_engine0/core_rst_n \(There are [0-9]+ unconstrained endpoints\)}

    # Slide a partition over its neighbour
    add_layout_case partition_overlap {shift $partition [expr {-20 * $dbu}] 0} {shift $partition [expr {20 * $dbu}] 0} \
        {illegal macro: } {u_engine0 overlaps u_engine1}
}
close $cases
