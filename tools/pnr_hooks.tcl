# options of the router's own that the layout's settings map to

proc hook_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      # the builder spends skew on setup unless it is bounded
      return [list -max_skew $::cts_max_skew]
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
