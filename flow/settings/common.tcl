# Layout settings for both levels

# Rows and taps
# Taps 25 um apart in alternate rows keep every cell within the kit's 30 um.
set row_height 0.270
set site_width 0.054
set tap_distance 25.0

# Macro keep-outs
# A row piece in front of a memory pin edge starts this far from the macro, so
# the pins keep their M4 access and a 14 um channel still holds tapped rows.
set macro_halo 0.540
set memory_channel_min 14.0

# Supply nets
set power_net VDD
set ground_net VSS

# Cell rails
set rail_layers {M1 M2}
set rail_width 0.018

# Placement
set place_density 0.55
set place_seed 1

# Scan flops
# The scan cell list pairs every flop with its twin. The twin keeps D, CLK
# and QN, and adds SE and SI.
set scan_flop_pins {D D CLK CLK QN QN}
set scan_enable_pin SE
set scan_data_pin SI
set scan_enable_port scan_en
set scan_out_buffer BUFx2_ASAP7_75t_R

# First stages of the two-flop synchronizers, which no chain may end on
set sync_first_stage_patterns {*first_stage*}
