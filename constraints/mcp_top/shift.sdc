create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports {scan_clk[0]}]
create_clock -name scan_clk1 -period 5000 -waveform {1250 3750} [get_ports {scan_clk[1]}]
create_clock -name scan_clk2 -period 5000 -waveform {2500 5000} [get_ports {scan_clk[2]}]
create_clock -name scan_clk3 -period 5000 -waveform {3750 6250} [get_ports {scan_clk[3]}]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the clock muxes select scan_clk, with phase k for u_chank and phase 0 for the top, and the chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# every ring station follows its level's shift clock here, and the tester holds ring_clk low,
# which the partitions' timing views cannot show behind their own clock muxes
set_case_analysis 0 [get_ports ring_clk]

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
set top [at_mean_arrival scan_clk0]

# axi slave
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$top -max 380 $axi_in
set_input_delay {*}$top -min 0 $axi_in
set_output_delay {*}$top -max 380 $axi_out
set_output_delay {*}$top -min 0 $axi_out

# die-to-die flits
set d2d_in [get_ports -filter "direction == input" d2d_*]
set d2d_out [get_ports -filter "direction == output" d2d_*]
set_input_delay {*}$top -max 553 $d2d_in
set_input_delay {*}$top -min 0 $d2d_in
set_output_delay {*}$top -max 553 $d2d_out
set_output_delay {*}$top -min 0 $d2d_out

# register ring
# its registers follow the level's shift clock here, and keep the functional share of half a period
set_input_delay {*}$top -max 2500 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$top -min 0 [get_ports {ring_in_data* ring_in_valid}]
# the ring leaves through u_chan3's station, which shifts on phase 3
set ring_last [at_mean_arrival scan_clk3]
set_output_delay {*}$ring_last -max 2500 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_last -min 0 [get_ports {ring_out_data* ring_out_valid}]

# scan chains
# chains 0 to 15 shift on phase 0, and each further group of eight on the phase of its partition
foreach {phase first last} {0 0 15 1 16 23 2 24 31 3 32 39} {
    set chain [at_mean_arrival scan_clk$phase]
    set scan_in {}
    set scan_out {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend scan_in "scan_in\[$bit\]"
        lappend scan_out "scan_out\[$bit\]"
    }
    set_input_delay {*}$chain -max 5000 [get_ports $scan_in]
    set_input_delay {*}$chain -min 5000 [get_ports $scan_in]
    set_output_delay {*}$chain -max 5000 [get_ports $scan_out]
    set_output_delay {*}$chain -min 5000 [get_ports $scan_out]
}

# the tester is edge aligned, so a scan input changes one period after its launching edge and a scan output
# is strobed one period after it was launched. every chain starts and ends on a falling-edge stage, which
# leaves half a period on each side, so setup is checked at the second edge while hold stays on the real race.
# before scan insertion the ports reach no register and there is nothing to except.
if {[llength [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]]} {
    set_multicycle_path -setup 2 -from [get_ports scan_in*]
    set_multicycle_path -setup 2 -to [get_ports scan_out*]
}

# both resets assert asynchronously into their synchronizers, which bound the wire to a period
# of the domain (half the ring period, like the ring pins) and have no hold relation to the pin
set_max_delay -ignore_clock_latency 851 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
