create_clock -name core_clk -period 851 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the clock muxes select core_clk, while the test enables stay free so that layout
# times and repairs the paths that they steer, shift paths among them
set_case_analysis 0 [get_ports test_mode]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# chain buses and reset
# half the period is outside, so each block keeps 400 ps and two blocks with the 10 um channel and
# 15 ps of boundary skew still fit one period. inputs may change 25 ps early, so that each block
# repairs the boundary hold race on its own side
set chain_in [get_ports -filter "direction == input" {up_* dn_* rst_n}]
set chain_out [get_ports -filter "direction == output" {up_* dn_*}]
set_input_delay {*}$core -max 425 $chain_in
set_input_delay {*}$core -min -25 $chain_in
set_output_delay {*}$core -max 425 $chain_out
set_output_delay {*}$core -min 0 $chain_out

# register ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_data* ring_in_valid ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_valid ring_rst_n}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_valid}]

# test enables
# scan_en switches only between test steps, so it is bounded to half a shift period instead of a core budget
set_max_delay -ignore_clock_latency 2500 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# mbist_en may change with the core clock running and goes only into two-flop synchronizers, so its wire
# keeps the same bound and has no hold relation to a clock. the release that follows is timed from the
# last stage like any core path
set_max_delay -ignore_clock_latency 2500 -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]

# scan chain ends
# outside shift mode the chains carry no test data, so their ports are bounded to the half shift period
# that the falling-edge end stages leave and have no hold relation to a clock. before scan insertion
# they reach no register and there is nothing to bound
if {[llength [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]]} {
    set_max_delay -ignore_clock_latency 2500 -from [get_ports scan_in*]
    set_max_delay -ignore_clock_latency 2500 -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
}

# ring and core registers meet only through synchronizers, so the crossing is bounded by one core period
# for the spread of a word and its hold check is meaningless
set_max_delay -ignore_clock_latency 851 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 851 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# chan_id is tied at the top and never switches once power is up, so it has no budget. its paths are
# bounded to two core periods, which keeps them timed without putting them among the critical ones
set_max_delay -ignore_clock_latency 1702 -from [get_ports chan_id*]
set_false_path -hold -from [get_ports chan_id*]
