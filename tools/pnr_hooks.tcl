# options of the router's own that the layout's settings map to

proc hook_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      # the builder spends skew on setup unless it is bounded
      return [list -max_skew $::cts_max_skew]
    }
  }
  return {}
}
