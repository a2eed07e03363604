source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $level setup.tcl]

load_stage 3_cts propagated {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# global route and repair
global_route -verbose
estimate_parasitics -global_routing
report_stage 4_global_route [utilization_region]
global_route -start_incremental
repair_design {*}[wire_length_limit]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin {*}[tool_options repair_hold]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 4_global_repair [utilization_region]

# detailed route
set drc_report [file join $report_dir 4_route_drc.rpt]
detailed_route -output_drc $drc_report {*}[tool_options detailed_route]
route_again $drc_report $route_rounds
filler_placement $fill_cells
global_connect

# the database is written ahead of extraction, which drops the router's patches
save_stage 4_route

# extracted parasitics
set spef [file join $build_dir 4_route.spef]
extract_and_read $spef
report_stage 4_route [utilization_region]
