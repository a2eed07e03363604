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

# Cells that the RTL instantiates by name get back their own master, where a level lists them, and are kept
# from resizing from then on.
proc restore_masters {masters} {
  foreach {pattern master} $masters {
    foreach cell [get_cells $pattern] {
      set was [get_property $cell ref_name]
      if {$was ne $master} {
        replace_cell $cell $master
        puts "restored [get_full_name $cell]: $was to $master"
      }
      set_dont_touch $cell
    }
  }
}

# {buffers register-pin} from an input port through single-load buffers to the first other cell
proc window_path {port} {
  set cells {}
  set net [get_nets -of_objects $port]
  while {1} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      return [list $cells {}]
    }
    set cell [get_cells -of_objects $loads]
    if {![string match BUF* [get_property $cell ref_name]]} {
      return [list $cells $loads]
    }
    lappend cells $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}

proc window_buffers {ports} {
  set cells {}
  foreach port [get_ports $ports -filter "direction == input"] {
    lappend cells {*}[lindex [window_path $port] 0]
  }
  return $cells
}

# Inputs whose budget leaves little of the cycle are held between setup at the slow corner and hold at the
# fast one. A buffer that delays them for hold costs about twice its fast-corner delay at the slow corner in
# RVT, and 1.7 times in SLVT. The buffers between such a port and its register become SLVT of the same
# size, port buffers included, and hold repair then pads with SLVT buffers alone.
proc swap_window_buffers {ports} {
  set swapped 0
  set cells [window_buffers $ports]
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
      continue
    }
    set instance [sta::sta_to_db_inst $cell]
    set touched [$instance isDoNotTouch]
    $instance setDoNotTouch 0
    replace_cell $cell $faster
    $instance setDoNotTouch $touched
    incr swapped
  }
  puts "receive windows: $swapped of [llength $cells] buffers behind [llength [get_ports $ports -filter {direction == input}]] inputs made SLVT"
}

# Hold repair leaves some ends short, since it pads with whole buffers and judges setup on wires that it has
# not yet routed. Each round takes every window end that misses a margin and, where the other check leaves
# room, pads it with one more buffer, resizes one of its buffers to move its delay a few ps, or takes one
# out. Other ends that still miss the hold margin get one buffer each where setup has room for it.
proc first_of {cells master} {
  foreach cell $cells {
    if {[get_property $cell ref_name] eq $master && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      return $cell
    }
  }
  return {}
}

proc pad_hold {pin master} {
  set name hold_mend_[incr ::hold_mend_count]
  insert_buffer -buffer_cell $master -load_pins $pin -buffer_name $name -net_name ${name}_net
}

set hold_mend_count 0

# A window end short of setup whose data path has no buffer left to change can take a later clock where its
# hold and the paths it launches leave room: one SLVT buffer between its leaf net and its clock pin.
proc launch_slack {end} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc delay_clock {end} {
  set name window_clock_[incr ::window_clock_count]
  set clock_pin [get_pins [get_full_name [get_cells -of_objects $end]]/CLK]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $clock_pin -buffer_name $name -net_name ${name}_net
}

set window_clock_count 0

proc mend_windows {ports setup_margin hold_margin rounds {clock_room 0}} {
  set fast BUFx2_ASAP7_75t_SL
  set slow BUFx4_ASAP7_75t_SL
  for {set round 1} {$round <= $rounds} {incr round} {
    set padded 0
    set resized 0
    set removed 0
    set short 0
    foreach port [get_ports $ports -filter "direction == input"] {
      lassign [window_path $port] cells end
      if {$end eq ""} {
        continue
      }
      set setup [get_property $end slack_max]
      set hold [get_property $end slack_min]
      if {$hold >= $hold_margin && $setup >= $setup_margin} {
        continue
      }
      incr short
      if {$hold < $hold_margin && $setup > $setup_margin + 25} {
        pad_hold $end $fast
        incr padded
      } elseif {$hold < $hold_margin && $setup > $setup_margin + 8 && [set cell [first_of $cells $fast]] ne ""} {
        replace_cell $cell $slow
        incr resized
      } elseif {$setup < $setup_margin && $hold > $hold_margin + 6 && [set cell [first_of $cells $slow]] ne ""} {
        replace_cell $cell $fast
        incr resized
      } elseif {$setup < $setup_margin && $hold > $hold_margin + 8 && [set cell [first_of [lrange $cells 1 end] $fast]] ne ""} {
        # with no name given the command takes out every buffer of the design
        set name [get_full_name $cell]
        remove_buffers [get_cells $name]
        if {[get_cells -quiet $name] eq ""} {
          incr removed
        }
      } elseif {$clock_room > 0 && $setup < $setup_margin && $hold > $hold_margin + 15 && [launch_slack $end] > $clock_room} {
        delay_clock $end
        incr resized
      }
    }
    puts "receive windows, round $round: $short ends short of a margin, $padded padded, $resized resized, $removed unbuffered"
    if {$padded + $resized + $removed == 0} {
      break
    }
  }
  foreach port [get_ports $ports -filter "direction == input"] {
    set end [lindex [window_path $port] 1]
    if {$end ne "" && ([get_property $end slack_max] < $setup_margin || [get_property $end slack_min] < $hold_margin)} {
      puts [format "receive windows: %s left at setup %.1f ps, hold %.1f ps" [get_full_name $port] \
        [get_property $end slack_max] [get_property $end slack_min]]
    }
  }
}

# Ends other than the windows that the routed layout leaves short of setup. A register takes a later clock
# where its hold in every mode and the paths it launches leave the room, and its scan input is padded where
# the later clock leaves that short of the room. An output port's buffer takes the next drive strength of
# its own threshold voltage.
proc hold_room {pins} {
  set worst 1e9
  foreach mode {func shift mbist} {
    set_mode $mode
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  set_mode func
  return $worst
}

proc mend_setup_ends {margin hold_room_min launch_room_min sizes} {
  set delayed 0
  set upsized 0
  set left 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property $path_end endpoint]
    set name [get_full_name $end]
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set driver [get_cells -quiet -of_objects [get_nets -of_objects $port]]
      set cell [lsearch -inline -exact [lmap cell [port_buffers] {get_full_name $cell}] [get_full_name $driver]]
      if {$cell ne "" && [dict exists $sizes [get_property [get_cells $cell] ref_name]]} {
        set cell [get_cells $cell]
        unset_dont_touch $cell
        replace_cell $cell [dict get $sizes [get_property $cell ref_name]]
        set_dont_touch $cell
        incr upsized
        continue
      }
    } else {
      set cell [get_cells -of_objects $end]
      if {[string match *DFF* [get_property $cell ref_name]] || [string match SDF* [get_property $cell ref_name]]} {
        set scan_in [get_pins -quiet [get_full_name $cell]/SI]
        set hold [hold_room [get_pins -of_objects $cell -filter "direction == input && name != SI && name != CLK"]]
        set launch [launch_slack $end]
        if {$hold > $hold_room_min && $launch > $launch_room_min} {
          delay_clock $end
          if {$scan_in ne "" && [hold_room $scan_in] < $hold_room_min} {
            pad_hold $scan_in BUFx2_ASAP7_75t_SL
          }
          incr delayed
          continue
        }
        puts [format "setup ends: %s left at %.1f ps, hold room %.1f ps, launch slack %.1f ps" $name \
          [get_property $path_end slack] $hold $launch]
      }
    }
    incr left
  }
  puts "setup ends: $delayed registers clocked later, $upsized port buffers upsized, $left left as they are"
}

# every end of an input's buffer tree, with the buffers that only that end uses
proc window_ends {port} {
  set ends {}
  set queue [list [get_nets -of_objects $port] {}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net cells]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 1} {
      set cells {}
    }
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
          [concat $cells [list $cell]]
      } else {
        lappend ends $cells $load
      }
    }
  }
  return $ends
}

# An end that the steps above leave short takes the swap of one of its own buffers or of its register to
# another size or threshold voltage that best evens its setup and hold against their margins, judged by
# timing each trial. A register swap must leave the other paths at its pins no worse than their margins.
proc end_score {end setup_margin hold_margin} {
  return [expr {min([get_property $end slack_max] - $setup_margin, [get_property $end slack_min] - $hold_margin)}]
}

proc pins_score {pins setup_margin hold_margin} {
  set score 1e9
  foreach pin $pins {
    foreach {property margin} [list slack_max $setup_margin slack_min $hold_margin] {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack]} {
        set score [expr {min($score, $slack - $margin)}]
      }
    }
  }
  return $score
}

proc tune_end {end cells setup_margin hold_margin} {
  set buffers {}
  foreach vt {SL L R} {
    foreach size {2 3 4} {
      lappend buffers BUFx${size}_ASAP7_75t_$vt
    }
  }
  set choices {}
  foreach cell $cells {
    if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      lappend choices $cell $buffers
    }
  }
  set register [get_cells -of_objects $end]
  set others {}
  if {[regexp {^SDFH} [get_property $register ref_name]] && ![[sta::sta_to_db_inst $register] isDoNotTouch]} {
    set flops {}
    foreach vt {SL L R} {
      foreach size {1 2 3 4} {
        lappend flops SDFHx${size}_ASAP7_75t_$vt
      }
    }
    lappend choices $register $flops
    foreach pin [get_pins -of_objects $register] {
      if {[get_full_name $pin] ne [get_full_name $end] && [get_property $pin direction] ne "input" || \
          [get_property $pin lib_pin_name] in {SI SE}} {
        lappend others $pin
      }
    }
  }
  set floor [expr {min(0.0, [pins_score $others $setup_margin $hold_margin])}]
  set swaps 0
  for {set step 0} {$step < 3} {incr step} {
    set best [end_score $end $setup_margin $hold_margin]
    if {$best >= 0} {
      break
    }
    set pick {}
    foreach {cell masters} $choices {
      set old [get_property $cell ref_name]
      foreach master $masters {
        if {$master eq $old} {
          continue
        }
        replace_cell $cell $master
        set score [end_score $end $setup_margin $hold_margin]
        if {$score > $best + 0.1 && [pins_score $others $setup_margin $hold_margin] >= $floor} {
          set best $score
          set pick [list $cell $master]
        }
      }
      replace_cell $cell $old
    }
    if {$pick eq {}} {
      break
    }
    replace_cell {*}$pick
    incr swaps
  }
  return $swaps
}

proc tune_windows {ports setup_margin hold_margin} {
  set tuned 0
  set swaps 0
  foreach port [get_ports $ports -filter "direction == input"] {
    foreach {cells end} [window_ends $port] {
      if {[get_property $end slack_max] >= $setup_margin && [get_property $end slack_min] >= $hold_margin} {
        continue
      }
      set count [tune_end $end $cells $setup_margin $hold_margin]
      if {$count > 0} {
        incr tuned
        incr swaps $count
      }
      if {[end_score $end $setup_margin $hold_margin] < 0} {
        puts [format "receive windows: %s left at setup %.1f ps, hold %.1f ps after tuning" [get_full_name $end] \
          [get_property $end slack_max] [get_property $end slack_min]]
      }
    }
  }
  puts "receive windows: $tuned ends tuned by $swaps swaps"
}

proc mend_hold {setup_margin hold_margin master} {
  set padded {}
  foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [[$path_end vertex] pin]
    set name [get_full_name $pin]
    if {$name in $padded || [get_property $pin slack_min] >= $hold_margin || [get_property $pin slack_max] < $setup_margin + 25} {
      continue
    }
    pad_hold $pin $master
    lappend padded $name
  }
  puts "hold mend: [llength $padded] ends padded"
}

# memory clock buffers
# A register file has two clock pins a row apart, and the clock-tree stage sets their two buffers side by
# side, the worst point of VDD (R25: 0.602% at one rail node of the partition). Where a level sets
# memory_clock_spread, each further buffer of one memory moves to the free site nearest to that many um
# further out from the memory than the first buffer and two rows further in, on other straps and rails.
proc free_site {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set reach [expr {20 * $dbu}]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    set halo [expr {[[$other getMaster] isBlock] ? round(2.0 * $dbu) : 0}]
    if {[$box xMax] + $halo > $x - $reach && [$box xMin] - $halo < $x + $reach && \
        [$box yMax] + $halo > $y - $reach && [$box yMin] - $halo < $y + $reach} {
      lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [[$row getSite] getHeight]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dy > 4 * $height || $x < [$box xMin] - $reach || $x > [$box xMax] + $reach} {
      continue
    }
    set spans {}
    foreach area $taken {
      lassign $area x0 y0 x1 y1
      if {$y1 > [$box yMin] && $y0 < [$box yMin] + $height} {
        lappend spans [list $x0 $x1]
      }
    }
    set site [[$row getSite] getWidth]
    set centre [expr {round(($x - [$box xMin]) / double($site))}]
    for {set step 0} {$step * $site < $reach} {incr step} {
      set found {}
      foreach column [list [expr {$centre + $step}] [expr {$centre - $step}]] {
        set left [expr {[$box xMin] + $column * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
          continue
        }
        set clear 1
        foreach span $spans {
          if {[lindex $span 1] > $left && [lindex $span 0] < $left + $width} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found $left
          break
        }
      }
      if {$found ne {}} {
        set distance [expr {abs($found - $x) + $dy}]
        if {$best eq {} || $distance < [lindex $best 2]} {
          set best [list $row $found $distance]
        }
        break
      }
    }
  }
  if {$best eq {}} {
    return 0
  }
  lassign $best row left
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return 1
}

proc spread_memory_clocks {spread} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centre_y [expr {[[$block getDieArea] yMax] / 2}]
  set buffers_of {}
  foreach inst [$block getInsts] {
    if {[string match memory_clock_* [$inst getName]]} {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          dict lappend buffers_of [[$iterm getInst] getName] [$inst getName]
        }
      }
    }
  }
  set moved 0
  dict for {memory buffers} $buffers_of {
    set buffers [lsort -dictionary $buffers]
    set box [[$block findInst $memory] getBBox]
    set first [$block findInst [lindex $buffers 0]]
    lassign [$first getLocation] x0 y0
    set outward [expr {$x0 < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set inward [expr {$y0 < $centre_y ? 1 : -1}]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set step 0
    foreach name [lrange $buffers 1 end] {
      incr step
      set x [expr {$x0 + $outward * $step * round($spread * $dbu)}]
      set y [expr {$y0 + $inward * $step * 2 * $height}]
      incr moved [free_site [$block findInst $name] $x $y]
    }
  }
  return $moved
}

load_stage 4_route propagated {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
time_modes [file join $build_dir 4_route.spef] {slow fast}

# repair on extracted wires
# The cells that the repair adds or resizes are placed among the fixed ones, and only their nets are
# routed again.
remove_fillers
global_route -start_incremental
if {[info exists eco_restore_masters]} {
  restore_masters $eco_restore_masters
}
repair_design
if {[info exists port_buffer_slew_limit]} {
  upsize_port_buffers $port_buffer_slew_limit $port_buffer_upsize
}
if {[info exists window_ports]} {
  swap_window_buffers $window_ports
}
run_hook before_setup_repair
repair_timing -setup -setup_margin $eco_setup_margin
if {[info exists window_ports]} {
  set other_buffers [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
  set_dont_use $other_buffers
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $route_hold_margin
}
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options repair_hold]
if {[info exists window_ports]} {
  mend_windows $window_ports $window_setup_margin $eco_hold_margin 6
  mend_hold $eco_setup_margin $eco_hold_margin BUFx2_ASAP7_75t_SL
  unset_dont_use $other_buffers
}
if {[info exists memory_clock_spread]} {
  puts "eco: [spread_memory_clocks $memory_clock_spread] memory clock buffers moved from the first of their memory"
}
detailed_placement
global_route -end_incremental
set drc_report [file join $report_dir 5_eco_drc.rpt]
detailed_route -output_drc $drc_report {*}[tool_options detailed_route]
route_again $drc_report $route_rounds

# routed mend
# Routing moves window and hold ends by a few ps, and sign-off's extraction by a few more (R25: the top's
# d2d_link_up register -2.1 ps of shift hold at FF, and window ends -1.0 ps of setup at SS in the flow and
# -6.2 ps in sign-off). Where a level sets routed_mend_rounds, the routed layout is extracted again, the ends
# short of the level's routed margins are mended as above, and only the touched nets are routed again.
if {[info exists routed_mend_rounds]} {
  for {set round 1} {$round <= $routed_mend_rounds} {incr round} {
    extract_and_read [file join $build_dir 5_eco_mend.spef]
    read_mode_constraints
    set before [llength [get_cells -quiet -hierarchical hold_mend_*]]
    global_route -start_incremental
    set_dont_use $other_buffers
    mend_windows $window_ports $routed_setup_margin $routed_hold_margin 3 40
    mend_hold 0 $routed_hold_margin BUFx2_ASAP7_75t_SL
    tune_windows $window_ports $routed_setup_margin $routed_hold_margin
    unset_dont_use $other_buffers
    if {[info exists routed_clock_room]} {
      mend_setup_ends $eco_setup_margin {*}$routed_clock_room $port_buffer_upsize
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report {*}[tool_options detailed_route]
    route_again $drc_report $route_rounds
    puts "routed mend, round $round: [expr {[llength [get_cells -quiet -hierarchical hold_mend_*]] - $before}] hold buffers and $::window_clock_count clock buffers added"
  }
}
filler_placement $fill_cells
global_connect
save_stage 5_eco

set spef [file join $build_dir 5_eco.spef]
extract_and_read $spef
read_mode_constraints
report_stage 5_eco [utilization_region]
