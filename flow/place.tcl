source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir $level setup.tcl]

load_stage 1_floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# port buffers
# Each switching port meets one buffer, placed with the rest of the logic, so that the block's ports load
# and drive the same whatever logic lies behind them.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# chain order
# A quick placement without timing gives the flop locations that the chains are stitched by.
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chain_count $scan_chain_limit [file join $build_dir scan_chains.tsv]

# The scan ports are joined to the chains only now, so they get their buffers here. Repairs that rebuild
# logic would otherwise take a port buffer into the gate behind it.
set index 0
foreach port [get_ports {scan_in* scan_out*}] {
  set net [get_nets -quiet -of_objects $port]
  if {$net ne "" && [llength [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net] -filter "ref_name =~ BUF*"]] == 0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -buffer_name scan_port_$index
    incr index
  }
}
set_dont_touch [port_buffers]

# timing-driven placement
global_placement -timing_driven -skip_initial_place -density $place_density
if {[info exists port_buffer_reach]} {
  draw_port_buffers_in $port_buffer_reach
}

# scan enable tree
# The port alone would drive every SE pin, and a port net gets no buffers from design repair.
set scan_enable [get_nets scan_en]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $scan_enable -buffer_name scan_en_root -net_name scan_en_tree

# repair
# A second timing repair after legalization takes back what the moves to legal sites cost.
estimate_parasitics -placement
repair_design {*}[wire_length_limit]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 2_place [utilization_region]
save_stage 2_place

# congestion
global_route -allow_congestion -verbose
