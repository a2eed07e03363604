create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the ring registers follow clk, and the chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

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
set shift [at_mean_arrival scan_clk]

# chain buses and reset
# neighbours shift a quarter period apart, so the block keeps the time that it has in functional mode
# and the rest of the 5 ns goes to the outside
set chain_in [get_ports -filter "direction == input" {up_* dn_* rst_n}]
set chain_out [get_ports -filter "direction == output" {up_* dn_*}]
set_input_delay {*}$shift -max 4574 $chain_in
set_input_delay {*}$shift -min -25 $chain_in
set_output_delay {*}$shift -max 4574 $chain_out
set_output_delay {*}$shift -min 0 $chain_out

# register ring
# its registers follow the shift clock here, and keep the functional share of half a period
set_input_delay {*}$shift -max 2500 [get_ports {ring_in_data* ring_in_valid ring_rst_n}]
set_input_delay {*}$shift -min 0 [get_ports {ring_in_data* ring_in_valid ring_rst_n}]
set_output_delay {*}$shift -max 2500 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$shift -min 0 [get_ports {ring_out_data* ring_out_valid}]

# scan chains
set_input_delay {*}$shift -max 5000 [get_ports scan_in*]
set_input_delay {*}$shift -min 5000 [get_ports scan_in*]
set_output_delay {*}$shift -max 5000 [get_ports scan_out*]
set_output_delay {*}$shift -min 5000 [get_ports scan_out*]

# the tester is edge aligned, so a scan input changes one period after its launching edge and a scan output
# is strobed one period after it was launched. every chain starts and ends on a falling-edge stage, which
# leaves half a period on each side, so setup is checked at the second edge while hold stays on the real race.
# before scan insertion the ports reach no register and there is nothing to except.
if {[llength [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]]} {
    set_multicycle_path -setup 2 -from [get_ports scan_in*]
    set_multicycle_path -setup 2 -to [get_ports scan_out*]
}

# chan_id is tied at the top and never switches once power is up, so it has no budget. its paths are
# bounded to two core periods, which keeps them timed without putting them among the critical ones
set_max_delay -ignore_clock_latency 1702 -from [get_ports chan_id*]
set_false_path -hold -from [get_ports chan_id*]
