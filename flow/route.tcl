source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $level setup.tcl]

load_stage 3_cts propagated
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# global route and repair
global_route -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -verbose

# detailed route
detailed_route -output_drc [file join $report_dir 4_route_drc.rpt]
filler_placement $fill_cells
global_connect

# the database is written ahead of extraction, which drops the router's patches
save_stage 4_route

# extracted parasitics
# Timing reads the extraction back from SPEF, since extraction alone leaves the estimates in place.
set spef [file join $build_dir 4_route.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_stage 4_route [utilization_region]
report_check_types -min_delay -violators >> [file join $report_dir 4_route.rpt]
