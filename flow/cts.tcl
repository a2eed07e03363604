source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $level setup.tcl]

load_stage 2_place ideal {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# memory clock pins
# The tree builder would give the memories a tree of their own, clocked well ahead of the registers, so
# their clock pins leave the clock net during the build and are hung on the register tree afterwards.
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

proc partition_pins {} {
  set pins {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] eq "mcp_channel"} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

# clock muxes
# The placer pulls the clock muxes towards the test clock pins on the west edge, which doubles the way of
# the core clock. The level's own mux is moved beside the clock port and each partition's mux beside the
# partition clock pin that it drives.
proc move_beside {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc pin_place {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set clock_port_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[llength [partition_pins]]} {
  set box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach root $register_clock_roots {
    move_beside [[ord::get_db_block] findInst $root] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMax] / double($dbu) + $clock_root_clearance}]
  }
  foreach {root clock} $shift_balanced_roots {
    move_beside [[ord::get_db_block] findInst $root] [expr {[$box xMin] / double($dbu) + $shift_root_offset}] \
      [expr {[$box yMax] / double($dbu) + $clock_root_clearance}]
  }
  foreach pin [partition_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set partition [[$iterm getInst] getBBox]
    lassign [pin_place $iterm] x y
    set above [expr {$y > ([$partition yMin] + [$partition yMax]) / 2.0 / $dbu}]
    move_beside [[[$iterm getNet] getFirstOutput] getInst] $x [expr {$above ? $y + 1.0 : $y - 2.0}]
  }
  detailed_placement
}

# partition clock branches
# The clock inputs of the gates that drive the partition clock pins leave the port net during the build,
# so that the register trees are built for the level's own registers alone. Each branch is then wired
# from the port by a repeater chain of its own and timed below.
set branch_inputs {}
foreach pin [partition_pins] {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm getNet] eq $clock_port_net} {
      lappend branch_inputs $iterm
      $iterm disconnect
    }
  }
}

# clock tree
# Clock wires are estimated on M5, where the tree is routed, rather than by the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[tool_options clock_tree_synthesis]

# A memory clock pin loads a leaf net like fifty flops and would lag its registers, so each memory gets
# a buffer of its own, fed from the net ahead of the nearest register's leaf buffer.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set index 0
foreach {iterm register} $memory_clocks {
  set leaf [[$register findITerm CLK] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  set feed $leaf
  if {[[$driver getMaster] getName] in [concat $cts_buffers $cts_root_buffer]} {
    set feed [[$driver findITerm A] getNet]
  }
  $iterm connect $feed
  lassign [$iterm getAvgXY] found x y
  set centre_y [expr {[[[ord::get_db_block] getDieArea] yMax] / 2.0}]
  set y [expr {$y + ($y < $centre_y ? 1 : -1) * $memory_clock_inset * $dbu}]
  insert_buffer -buffer_cell $memory_clock_buffer \
    -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name memory_clock_$index -net_name memory_clock_$index
  incr index
}
puts "cts: $index memory clock pins on buffers of their own in the register tree"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partition clock pins
# Each partition clock pin is balanced so that the view's latency inside the partition ends where the
# mean latency of the level's own registers does, at the fast corner, where the hold races are. The
# builder leaves the partitions out of its balance, the register trees are delayed at their common root
# until the latest partition can be met, and then every partition branch gets delay buffers ahead of its
# pin. Delay at the common root keeps the paths between the level's own registers free of its variation.
proc view_latency {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk")} $text]
  set latency {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    regexp {cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} [string range $text $at [expr {$at + 400}]] -> value
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
}

proc mean_register_latency {clock corner} {
  set times {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend times [pin_latency $pin $corner]
    }
  }
  set times [lsearch -all -inline -not $times {}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# the input of a clock mux that the clock port drives, through buffers
proc functional_input {root} {
  foreach pin [get_pins -filter "direction == input" $root/*] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] clk] >= 0} {
        return [get_full_name $pin]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  error "no input of $root is driven from the clock port"
}

proc place_of {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Delay buffers go in until the measured latency reaches the target. The delay of one buffer is taken
# from the batch before.
proc pad_clock {name target measure insert} {
  global balance_step
  set count 0
  set now [{*}$measure]
  set per_buffer $balance_step
  while {$target - $now > $per_buffer / 2} {
    set batch [expr {max(1, int(($target - $now) / $per_buffer / ($count ? 1 : 2)))}]
    for {set i 0} {$i < $batch} {incr i} {
      {*}$insert ${name}_$count
      incr count
    }
    estimate_parasitics -placement
    set before $now
    set now [{*}$measure]
    set per_buffer [expr {max(2.0, ($now - $before) / $batch)}]
  }
  return $count
}

# Delay buffers behind a root stand in a column above it, clear of the port registers along the edge.
proc insert_after {pin name} {
  global balance_buffer delay_cells
  lassign [place_of [get_pins $pin]] x y
  set y [expr {$y + 1.0 * [llength $delay_cells]}]
  lappend delay_cells [insert_buffer -buffer_cell $balance_buffer -net [get_nets -of_objects [get_pins $pin]] \
    -location [list $x $y] -buffer_name $name -net_name $name]
}

# a chain ahead of a pin stands in a column from the pin, one buffer a micron
proc insert_ahead {pin name} {
  global balance_buffer delay_cells ahead_count
  lassign [place_of [get_pins $pin]] x y
  incr ahead_count($pin)
  set y [expr {$y + 1.0 * $ahead_count($pin)}]
  lappend delay_cells [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $pin] \
    -location [list $x $y] -buffer_name $name -net_name $name]
}

proc insert_before {pin name} {
  global balance_buffer delay_cells
  lappend delay_cells [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $pin] \
    -location [place_of [get_pins $pin]] -buffer_name $name -net_name $name]
}

# A repeater runs every branch_spacing along the way, up from the port and then along the strip.
proc repeater_chain {iterm name} {
  global branch_buffer branch_spacing clock_port_net delay_cells
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign [$iterm getAvgXY] found x1 y1
  set x1 [expr {$x1 / double($dbu)}]
  set y1 [expr {$y1 / double($dbu)}]
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / $branch_spacing))}]
  $iterm connect $clock_port_net
  set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$length - ($i + 0.5) * $length / $count}]
    if {$along <= abs($y1 - $y0)} {
      set location [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set location [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}] $y1]
    }
    set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $load -location $location \
      -buffer_name ${name}_$i -net_name ${name}_$i]
    lappend delay_cells $buffer
    set load [get_pins [get_full_name $buffer]/A]
  }
  return $count
}

set balance_corner fast
set delay_cells {}
foreach iterm $branch_inputs {
  set name [regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _]_feed
  puts "cts: [repeater_chain $iterm $name] repeaters from the clock port to [[$iterm getInst] getName]"
}

# test clock trunks
# Repair strings small buffers along the test clocks from the west edge to the clock muxes, 0.5 ns at SS,
# and the derates on that length cost the shift-mode hold window at the d2d_rx inputs. Each mux input gets
# a repeater chain of its own from the port, along the strip on the port's side.
proc buffer_tree_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCoreAutoPlaceable] || [$inst isDoNotTouch] ||
        ![regexp {^BUFx} [[$inst getMaster] getName]]} {
      lappend loads $iterm
      continue
    }
    lappend buffers [$inst getName]
    lassign [buffer_tree_loads [[$inst findITerm Y] getNet]] more_loads more_buffers
    lappend loads {*}$more_loads
    lappend buffers {*}$more_buffers
  }
  return [list $loads $buffers]
}

proc strip_chain {port source_net iterm name} {
  global branch_buffer branch_spacing delay_cells strip_height core_margin
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 2.0}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set die_height [expr {[[[ord::get_db_block] getDieArea] yMax] / double($dbu)}]
  set ys [expr {($core_margin + $strip_height) / 2.0}]
  if {$y0 > $die_height / 2} {
    set ys [expr {$die_height - $ys}]
  }
  lassign [$iterm getAvgXY] found x1 y1
  set x1 [expr {$x1 / double($dbu)}]
  set y1 [expr {$y1 / double($dbu)}]
  set legs [list [expr {abs($y0 - $ys)}] [expr {abs($x1 - $x0)}] [expr {abs($y1 - $ys)}]]
  set length [tcl::mathop::+ {*}$legs]
  set count [expr {int(ceil($length / $branch_spacing))}]
  $iterm connect $source_net
  set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$length - ($i + 0.5) * $length / $count}]
    lassign $legs down across up
    if {$along <= $down} {
      set location [list $x0 [expr {$y0 + ($ys > $y0 ? $along : -$along)}]]
    } elseif {$along <= $down + $across} {
      set location [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $down)}] $ys]
    } else {
      set location [list $x1 [expr {$ys + ($y1 > $ys ? 1 : -1) * ($along - $down - $across)}]]
    }
    set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $load -location $location \
      -buffer_name ${name}_$i -net_name ${name}_$i]
    lappend delay_cells $buffer
    set load [get_pins [get_full_name $buffer]/A]
  }
  return $count
}

foreach port [[ord::get_db_block] getBTerms] {
  if {![string match {scan_clk*} [$port getName]]} {
    continue
  }
  set port_net [$port getNet]
  set first [lindex [$port_net getITerms] 0]
  if {[llength [$port_net getITerms]] == 1 && [[$first getInst] isDoNotTouch]} {
    set port_net [[[$first getInst] findITerm Y] getNet]
  }
  lassign [buffer_tree_loads $port_net] loads buffers
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach name $buffers {
    set inst [[ord::get_db_block] findInst $name]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $loads {
    set name [regsub -all {[^A-Za-z0-9_]+} "[$port getName]_[[$iterm getInst] getName]" _]_trunk
    puts "cts: [strip_chain $port $port_net $iterm $name] repeaters from [$port getName] to [[$iterm getInst] getName]"
  }
}
if {[llength [partition_pins]]} {
  estimate_parasitics -placement
  set inside [view_latency [string map [list CORNER $balance_corner] $::env(PARTITION_LIB)]]
  set registers [mean_register_latency core_clk $balance_corner]
  set target $registers
  foreach pin [partition_pins] {
    set target [expr {max($target, [pin_latency $pin $balance_corner] + $inside)}]
  }
  puts [format "cts: partition latency %.1f ps inside, registers %.1f ps, target %.1f ps" $inside $registers $target]

  # The delay goes ahead of the mux's functional input, which leaves the shift clock's tree shorter and so
  # smaller on-chip variation in shift mode.
  foreach root $register_clock_roots {
    set input [functional_input $root]
    set count [pad_clock register_delay $target [list mean_register_latency core_clk $balance_corner] \
      [list insert_ahead $input]]
    puts "cts: $count delay buffers ahead of $input"
  }
  set registers [mean_register_latency core_clk $balance_corner]

  set core_tree [expr {$registers - [pin_latency [get_pins [lindex $register_clock_roots 0]/Y] $balance_corner]}]
  foreach {root clock} $shift_balanced_roots {
    set target [expr {[pin_latency [get_pins $root/Y] $balance_corner] + $core_tree}]
    set count [pad_clock [string map {. _} $root]_delay $target [list mean_register_latency $clock $balance_corner] \
      [list insert_after $root/Y]]
    puts [format "cts: %d delay buffers behind %s, its registers at %.1f ps against %.1f ps" $count $root \
      [mean_register_latency $clock $balance_corner] $target]
  }

  foreach pin [partition_pins] {
    set pin_name [get_full_name $pin]
    set count [pad_clock [string map {/ _ . _} ${pin_name}_delay] [expr {$registers - $inside}] \
      [list pin_latency $pin $balance_corner] [list insert_before $pin_name]]
    puts [format "cts: %s at %.1f ps plus %.1f ps inside against %.1f ps, %d delay buffers" $pin_name \
      [pin_latency $pin $balance_corner] $inside $registers $count]
  }
  set_dont_touch $delay_cells
  detailed_placement
}

# port budgets now count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_hold]
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_cts [utilization_region]
set report [file join $report_dir 3_cts.rpt]
report_clock_skew >> $report
foreach line [register_latency core_clk] {
  puts "cts: $line"
  exec echo $line >> $report
}
report_check_types -min_delay -violators >> $report
save_stage 3_cts
