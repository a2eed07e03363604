source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $level setup.tcl]

load_stage 2_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# memory clock pins
# The tree builder would give the memories a tree of their own, clocked well ahead of the registers, so
# their clock pins leave the clock net during the build and then join the leaf net of the nearest register.
proc nearest_register {iterm net} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set memory_clocks {}
foreach inst [macro_insts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set register [nearest_register $iterm [$iterm getNet]]
      if {$register ne ""} {
        lappend memory_clocks $iterm $register
        $iterm disconnect
      }
    }
  }
}

# clock tree
# Clock wires are estimated on M5, where the tree is routed, rather than by the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
foreach {iterm register} $memory_clocks {
  $iterm connect [[$register findITerm CLK] getNet]
}
puts "cts: [expr {[llength $memory_clocks] / 2}] memory clock pins on register leaf nets"
set_propagated_clock [all_clocks]

# port budgets now count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# repair
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_cts [utilization_region]
report_clock_skew >> [file join $report_dir 3_cts.rpt]
report_check_types -min_delay -violators >> [file join $report_dir 3_cts.rpt]
save_stage 3_cts
