# Engine partition layout settings

set level_kind partition

# Outline
# The core is sized so that cells (flops counted as their scan twins) and
# memories fill it to the starting utilization, at the plan's aspect.
set start_utilization 0.50
set plan_outline {160.0 150.0}
set utilization_tolerance 0.02

# Memories
set mask_pattern *mask*
set snapshot_pattern *snapshot*
set history_pattern *history*
# Mask pair channels in whole sites, no less than 14 um
set memory_channel 14.04
set memory_pin_layer M4

# Rows
# Rows in the memory channels stay; their ends get taps as end caps.
set row_min_width 10.0

# Pins
set port_edge top
set pin_layer M5
set pin_edge_margin 2.0
set pin_order {
    ring_in_frame ring_in* ring_out_frame ring_out* ring_clk ring_rst_n
    in_valid in_last in_error* in_data* in_credit
    core_clk core_rst_n test_mode scan_en engine_id*
    rec_credit rec_valid rec_last rec_data*
    scan_in* scan_out*
}

# Abstract
# Cuts this close to a signal pin go into the abstract as obstructions
set pin_cut_reach 0.1
# Short supply pin rectangles at this step along each M6 pin
set supply_pin_step 2.0

# Power grid
set grid_pin_layer M6
set strap_M5 {width 0.120 spacing 0.360 pitch 5.400 offset 1.200}
set strap_M6 {width 0.544 spacing 0.352 pitch 6.480 offset 1.000}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set memory_connects {{M4 M5} {M5 M6}}

# The core straps come within this distance of a memory. At the placement
# halo, the ground strap beside a memory's edge was cut, and the rails there
# ran 5 um to the next strap: E15's ground drop was 0.56% at a clock buffer
# beside a mask memory.
set memory_grid_halo 0.1

# Placement
set stop_on_open_constraints 1
# The registers of these ports, with the gate between each and its pin,
# are placed from this far inside their pins, which leaves the top rows to
# the port buffers. The scan outputs are left out, since their registers
# are the chains' last flops, which stitching picks after placement, and
# the ring inputs, which pass through logic before their registers.
set edge_register_ports {
    rec_valid rec_last rec_data* in_credit ring_out*
    in_valid in_last in_error* in_data* rec_credit
}
set edge_register_inset 0.54
# Cells that an enable of such a gate may have behind it
set edge_enable_cells 4

# Clock tree
# The tree builder's slew bound. At the common 80 ps, E31 read 60.008 ps at
# one clock pin at TT, over sign-off's 60 ps, and 50 ps leaves that bar a
# margin.
set clock_max_slew 50

# Hold repair on the extracted wires
# The final stage repairs hold below this margin at both corners. E30 kept
# +11.5 ps at FF in sign-off by chance of its layout, and E34 left +10.7 ps
# in the flow on a shift path between two leaves of the tree.
set routed_hold_margin 12

# Placeholder timing model
# The partition's own share of each port path, in ps, from the variables of
# its constraints: the period less the delay outside. The first pattern that
# a pin matches counts. The ring ports keep their placed delays, because the
# engines' ring ports meet each other directly and two ring shares would
# exceed the ring period.
set placeholder_shares {
    core_rst_n                   {$core_reset_share}
    ring_rst_n                   {$ring_reset_share}
    {in_* rec_*}                 {$core_period - $core_budget}
    {scan_in\[4\] scan_out\[4\]}   {$ring_period - $ring_scan_budget}
    {scan_* test_mode}           {$core_period - $core_scan_budget}
}

# Scan chains
set scan_chains {
    0 core_clk
    1 core_clk
    2 core_clk
    3 core_clk
    4 ring_clk
}
set scan_in_port scan_in
set scan_out_port scan_out
