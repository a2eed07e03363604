# options of the router's own that the layout's settings map to

proc hook_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      # the builder spends skew on setup unless it is bounded, and copies clock gates and muxes unless told
      # not to, which would leave delay behind a root on one copy's registers only
      set options [list -max_skew $::cts_max_skew]
      if {[info exists ::cts_gate_copies] && !$::cts_gate_copies} {
        lappend options -no_gate_clones
      }
      return $options
    }
    detailed_route {
      # the router gives up early on a route that it judges will not close; a time budget keeps it going
      return [list -droute_time_limit $::route_time_limit]
    }
    repair_hold {
      # without this the repair also pads ends that meet hold, thousands of them on routed wires
      if {[info exists ::hold_padding] && !$::hold_padding} {
        return -hold_missed_only
      }
    }
  }
  return {}
}

# on routed wires the repair weighs area against period and stops far from the target, which left a
# memory output's detour (-78 ps) unbuffered; cell area counts for little there
proc hook_before_setup_repair {} {
  set_opt_config -area_per_period 20 -effort high
}
