# Engine partition constraints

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

# The memories have a typical view only, which every corner reads, so they
# carry 10% each way.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core]
set ring_clock [at_mean_arrival ring]

# Core ports
# A core path across the partition edge runs between a station register in
# the top and a port register here. The partition keeps 500 ps of the
# 1250 ps for its pin, a short route and the port register. The top keeps
# 750 ps for its register, the spine and the channel. The delay outside the
# partition is therefore 60% of the period, 750 ps in func.
set core_budget [expr {$core_period * 60 / 100}]
set core_inputs [get_ports {in_valid in_data[*] in_last in_error[*] rec_credit}]
set core_outputs [get_ports {in_credit rec_valid rec_data[*] rec_last}]
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ring ports
# engine_id is tied at the top and read only by the ring node, so it takes
# the ring ports' budget.
set ring_budget 4000
set ring_inputs [get_ports {ring_in[*] ring_in_frame engine_id[*]}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame}]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports, chains 0 to 3 on core and chain 4 on ring
set core_scan_budget [expr {$core_period * 40 / 100}]
set ring_scan_budget [expr {$ring_period * 40 / 100}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_in[4]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[4]}]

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
# They feed only the first stages of the reset synchronizers and the
# test-mode bypass, which test_mode holds closed but in scan shift. The top
# bounds each pin to every synchronizer of the block by one period of its
# clock, so that all of them resolve a change within one edge of each other.
# This partition keeps a share of that bound for its pin, a port buffer and
# the synchronizer, which stands by the pin: 150 ps of the core period and
# 1 ns of the ring period.
# In scan shift the bypass carries each pin to every flop, within the whole
# period. Hold is cut, having no edge to count from.
set core_reset_share [expr {$test_controls eq "1" ? $core_period : 150}]
set ring_reset_share [expr {$test_controls eq "1" ? $ring_period : 1000}]
set_max_delay $core_reset_share -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $ring_reset_share -ignore_clock_latency -from [get_ports ring_rst_n]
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
