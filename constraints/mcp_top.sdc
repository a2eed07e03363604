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
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# axi slave
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 380 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 380 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# die-to-die flits
set d2d_in [get_ports -filter "direction == input" d2d_*]
set d2d_out [get_ports -filter "direction == output" d2d_*]
set_input_delay {*}$core -max 553 $d2d_in
set_input_delay {*}$core -min 0 $d2d_in
set_output_delay {*}$core -max 553 $d2d_out
set_output_delay {*}$core -min 0 $d2d_out

# register ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_valid}]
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
if {[llength [get_cells -hierarchical -quiet -filter "ref_name =~ SDF* || ref_name == mcp_channel"]]} {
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

# both resets assert asynchronously into their synchronizers, which bound the wire to a period
# of the domain (half the ring period, like the ring pins) and have no hold relation to the pin
set_max_delay -ignore_clock_latency 851 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
