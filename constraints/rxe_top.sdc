# Top level constraints

# The mode file sets core_period (ps) and test_controls (0, 1 or free).
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Clocks
set ring_period 10000
create_clock -name core -period $core_period [get_ports core_clk]
create_clock -name ring -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {core ring}]
set_clock_uncertainty -hold 10 [get_clocks {core ring}]

# Test controls
# test_mode is held at the mode's value, 1 in scan shift and 0 otherwise. It
# only bypasses the reset synchronizers, and left free it would form port to
# port paths that no mode has.
set test_mode_value [expr {$test_controls eq "1" ? 1 : 0}]
set_case_analysis $test_mode_value [get_ports test_mode]

# scan_en is 0 in functional operation. In scan shift and in layout it stays
# free, so the shift and capture paths are both timed and repaired.
if {$test_controls eq "0"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core]
set ring_clock [at_mean_arrival ring]

# Input stream, 48% of the period (600 ps in func)
set stream_in_budget [expr {$core_period * 48 / 100}]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid}]
set stream_outputs [get_ports {s_axis_tready s_axis_room[*]}]
set_input_delay {*}$core_clock -max $stream_in_budget $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max $stream_in_budget $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Match stream, 44.8% of the period (560 ps in func)
set stream_out_budget [expr {$core_period * 448 / 1000}]
set match_inputs [get_ports {m_axis_tready}]
set match_outputs [get_ports {m_axis_tdata[*] m_axis_tdest[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_clock -max $stream_out_budget $match_inputs
set_input_delay {*}$core_clock -min 0 $match_inputs
set_output_delay {*}$core_clock -max $stream_out_budget $match_outputs
set_output_delay {*}$core_clock -min 0 $match_outputs

# Ring ports
set ring_inputs [get_ports {ring_in[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports, chains 0 to 7 on core and chain 8 on ring
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max [expr {$core_period * 40 / 100}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {$core_period * 40 / 100}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max [expr {$ring_period * 40 / 100}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max [expr {$ring_period * 40 / 100}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# In layout scan_en is timed as in scan shift, with 40% of the shift
# period outside and its paths bounded by that period. The bound is neither a
# multicycle nor a false path: it repeats the shift mode's own check of the
# same paths, which sign-off times there, and functional operation holds
# scan_en at 0.
if {$test_controls eq "free"} {
    set_input_delay {*}$core_clock -max [expr {$shift_period * 40 / 100}] [get_ports scan_en]
    set_max_delay $shift_period -from [get_ports scan_en]
}

# Asynchronous resets
# core_rst_n and ring_rst_n change at any time and have no launching clock.
# They feed only the first stages of the reset synchronizers, in the top and
# in every partition, and the test-mode bypass, which test_mode holds closed
# but in scan shift. Bound each to one period of its own clock from the pin to
# every synchronizer, so that the synchronizers of the block resolve a pin's
# change within one edge of each other, and cut hold, which has no edge to
# count from. Each partition keeps a share of the bound for its own pin and
# synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# Every path between core and ring passes a two-flop synchronizer or a
# handshake whose data is held until the acknowledge. Bound each to the
# shorter period so that held data settles before the synchronized request
# samples it, and cut hold, because the clocks have no phase relation.
set crossing_bound [expr {min($core_period, $ring_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core] -to [get_clocks ring]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring] -to [get_clocks core]
set_false_path -hold -from [get_clocks core] -to [get_clocks ring]
set_false_path -hold -from [get_clocks ring] -to [get_clocks core]
