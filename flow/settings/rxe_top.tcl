# Top level layout settings

set level_kind top

# Partitions
# The upper row is mirrored about x, so every port edge faces the spine.
set partition_master rxe_engine
set partition_rows {
    upper MX {u_engine0 u_engine1 u_engine2 u_engine3}
    lower R0 {u_engine4 u_engine5 u_engine6 u_engine7}
}
set partition_pin_layer M5
set partition_supply_layer M6
set partition_channel 10.0
set partition_channel_max 12.0
set partition_halo 0.540
set partition_strap_clearance 1.0
set spine_height 40.0
# The columns are placed within the specification's die area goal
set die_area_max 299000.0
# Feed reaches within this step count as equal, and the narrower block wins
set feed_reach_step 0.25

# Partition clocks
# The core clock of the partitions gets a tree of its own: a driver of the
# cell that the partition's constraints assume beside every pin, joined in
# pairs by the cell of the register tree's upper levels, with repeaters at
# most the spacing apart. The register tree waits behind buffers at its root
# until the partitions' mean register clock lands this many ps before the
# top's, since the balance stage after routing can add delay but not take it
# away.
set partition_tree_ports {core_clk}
set partition_clock_cell BUFx8_ASAP7_75t_L
set partition_tree_cell BUFx24_ASAP7_75t_L
set partition_tree_spacing 100.0
set partition_tree_cell_delay 35
set partition_tree_max_pads 10
set partition_tree_mismatch 2.0
set partition_tree_rule partition_clock
set partition_driver_gap 1.0
set partition_clock_aim -8

# The ring clock's partition pins stay on the register tree, each delayed
# by buffers while it is more than the tolerance early. One buffer adds 31
# to 46 ps at the pin (T30, T31), so the tolerance is about half of that:
# at 12 ps, T31 delayed a pin 13.0 ps early, and its registers landed 30.7
# ps late in flat timing, over the 30 ps limit.
set partition_delay_cell BUFx4_ASAP7_75t_L
set partition_delay_tolerance 20
set partition_delay_max_cells 4

# Balance after routing
# The stage sizes the distribution's cells, one at a time, until each
# partition's mean register clock lies within the window of the top's at
# both corners, or a round gains nothing.
set balance_window 10
set balance_rounds 4
set balance_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set balance_delay_cell BUFx4_ASAP7_75t_L
set balance_max_edits 24
set balance_min_gain 0.5

# Rows
# Row pieces in the plain channels go, so no cell lands there.
set row_min_width 14.0

# Pins
set south_ports {core_clk s_axis_* m_axis_*}
set south_pin_layer M7
set south_pin_window 128.0
set west_ports {ring_* scan_* core_rst_n test_mode}
set west_pin_layer M4
set pin_edge_margin 2.0

# Power grid
set grid_pin_layer M9
set strap_M5 {width 0.120 spacing 0.360 pitch 5.400 offset 1.200}
set strap_M6 {width 0.288 spacing 0.352 pitch 6.480 offset 1.000}
set strap_M7 {width 0.544}
# M7 straps by rail and offset from a band's far edge: a pair at each band
# edge, two pairs between, mirrored so that both rails stand near each band
set m7_strap_pattern {
    ground 0.45 power 1.10 power 6.95 ground 7.60
    ground 12.88 power 13.53 power 19.38 ground 20.03
}
set strap_M8 {width 2.000 pitch 6.250 offset 3.125}
set strap_M9 {width 2.000 count 4 pitch 4.000}
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7} {M7 M8} {M8 M9}}
set partition_connects {{M6 M7}}
set cut_pitch_M6_M7 {0.34 0.08}
set cut_pitch_M8_M9 0.114

# Bumps of the chip, for the IR analysis
set bump_pitch 50.0
set bump_origin {25.0 25.0}
set bump_ground_offset {25.0 25.0}
set bump_pad 16.0

# Abstract
# Cuts this close to a signal pin go into the hand-off abstract as obstructions
set pin_cut_reach 0.1

# Placement
# The placeholder timing model of the engine has no check on its reset pins,
# so they read as unconstrained endpoints; the top reports them and goes on.
set stop_on_open_constraints 0

# Hold repair on the extracted wires
# Sign-off, which reads the partitions' views, found T9's hold 7 ps worse
# than the final stage did, so the top repairs up to this margin.
set routed_hold_margin 8

# Scan chains
set scan_chains {
    0 core_clk
    1 core_clk
    2 core_clk
    3 core_clk
    4 core_clk
    5 core_clk
    6 core_clk
    7 core_clk
    8 ring_clk
}
set scan_in_port scan_in
set scan_out_port scan_out
