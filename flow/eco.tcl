source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $level setup.tcl]

# Port buffers are dont_touch, so design repair leaves them and their port nets as they are. Where a port
# buffer's output slew at the slow corner is over the level's limit, it takes the next drive strength of its
# own threshold voltage, and stays dont_touch.
proc upsize_port_buffers {limit sizes} {
  foreach cell [port_buffers] {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set slew [get_property $pin slew_max]
    set master [get_property $cell ref_name]
    if {$slew <= $limit || ![dict exists $sizes $master]} {
      continue
    }
    set name [get_full_name $cell]
    unset_dont_touch $cell
    replace_cell $cell [dict get $sizes $master]
    set_dont_touch $cell
    puts [format "port buffer %s: %s to %s, slew %.1f ps at the slow corner" $name $master [dict get $sizes $master] $slew]
  }
}

load_stage 4_route propagated {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
time_modes [file join $build_dir 4_route.spef] {slow fast}

# repair on extracted wires
# The cells that the repair adds or resizes are placed among the fixed ones, and only their nets are
# routed again.
remove_fillers
global_route -start_incremental
repair_design
if {[info exists port_buffer_slew_limit]} {
  upsize_port_buffers $port_buffer_slew_limit $port_buffer_upsize
}
run_hook before_setup_repair
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $route_hold_margin {*}[tool_options repair_hold]
detailed_placement
global_route -end_incremental
set drc_report [file join $report_dir 5_eco_drc.rpt]
detailed_route -output_drc $drc_report {*}[tool_options detailed_route]
route_again $drc_report $route_rounds
filler_placement $fill_cells
global_connect
save_stage 5_eco

set spef [file join $build_dir 5_eco.spef]
extract_and_read $spef
read_mode_constraints
report_stage 5_eco [utilization_region]
