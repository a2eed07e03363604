set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set_thread_count $::env(THREADS)

set vt_flavours {R L SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# Stages up to placement time the slow corner alone. The tree and the routed stages load the fast corner
# as well, so that hold is repaired where it is worst.
proc read_views {corners} {
  global platform_dir vt_flavours macro_masters level

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  if {$level eq "mcp_top"} {
    read_lef $::env(PARTITION_LEF)
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach file [library_files $corner] {
      read_liberty {*}$scene $file
    }
  }
}

# the memories have typical views only
proc library_files {corner} {
  global platform_dir vt_flavours macro_masters level
  set lib_dir $platform_dir/lib/NLDM
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*] 0]
    }
    lappend files [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_*.lib] 0]
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  if {$level eq "mcp_top"} {
    lappend files [string map [list CORNER $corner] $::env(PARTITION_LIB)]
  }
  return $files
}

proc read_constraints {} {
  global platform_dir dont_use_cells
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  run_hook after_constraints
}

# Settings of the router that OpenROAD lacks come from an optional hook file, which defines procs named
# hook_<point>. Options for a command come from hook_options.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc run_hook {point args} {
  if {[info procs ::hook_$point] ne ""} {
    return [::hook_$point {*}$args]
  }
  return {}
}

proc tool_options {command} {
  return [run_hook options $command]
}

proc load_netlist {} {
  global level
  read_views {slow}
  read_verilog $::env(NETLIST)
  link_design $level
  read_constraints
}

# behind the clock tree the port budgets count from the mean clock arrival
proc load_stage {stage {clocks ideal} {corners slow}} {
  global build_dir
  read_views $corners
  read_db [file join $build_dir $stage.odb]
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
}

# Timing reads the extraction back from SPEF, once for each corner, since extraction alone leaves the
# estimates in place.
proc extract_and_read {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_extraction $spef
}

proc read_extraction {spef} {
  foreach corner [corner_names] {
    read_spef -corner $corner $spef
  }
}

# Routed stages time the flow's constraints as mode func and the shift and mbist modes beside it, since the
# flow's constraints hold test_mode and mbist_en at 0 and never see the shift paths into the ring registers
# or across the phases, nor the memory test paths. mbist is timed at the slow corner alone: with the fast
# corner as well, the top built on the partition's views missed its d2d receive windows (R24), and the
# hold paths of mbist mode are those of func mode but for the memory test engine's.
# Constraints are read after the parasitics, and again after each extraction, because the mean
# clock arrival that the port budgets count from moves with the wires.
proc time_modes {spef corners} {
  set_mode func
  read_extraction $spef
  foreach mode {shift mbist} {
    set_mode $mode
    foreach corner [expr {$mode eq "mbist" ? [lrange $corners 0 0] : $corners}] {
      define_scene ${mode}_$corner -mode $mode -liberty [library_files $corner]
      read_spef -corner ${mode}_$corner $spef
    }
  }
  read_mode_constraints
}

proc read_mode_constraints {} {
  global level
  set_mode func
  read_constraints
  set_propagated_clock [all_clocks]
  foreach mode {shift mbist} {
    set_mode $mode
    read_sdc -mode $mode [file join constraints $level $mode.sdc]
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# the buffers that buffer_ports put on the ports
proc port_buffers {} {
  set cells {}
  foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# port buffers pulled towards their pins
# A port net takes no repair, and at the top the port nets of two abutting partitions join into one, so a
# buffer placed deep inside left up to 550 ps of slew at the pins (R17). The long wire moves behind the
# buffer, where design repair can split it.
proc draw_port_buffers_in {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set moved 0
  set farthest 0.0
  foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} {
      continue
    }
    set pin_box [$bterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      if {![string match BUF* [get_property $cell ref_name]]} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distance [expr {abs($cx - $px) + abs($cy - $py)}]
      set farthest [expr {max($farthest, $distance / $dbu)}]
      if {$distance <= $limit} {
        continue
      }
      set scale [expr {$limit / $distance}]
      set nx [expr {$px + ($cx - $px) * $scale - ([$box xMax] - [$box xMin]) / 2.0}]
      set ny [expr {$py + ($cy - $py) * $scale - ([$box yMax] - [$box yMin]) / 2.0}]
      $inst setLocation [expr {round($nx)}] [expr {round($ny)}]
      incr moved
    }
  }
  puts [format "port buffers: %d drawn to within %.0f um of their pins, the farthest was %.1f um" $moved $reach $farthest]
}

proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
  write_def [file join $build_dir $stage.def]
  write_verilog [file join $build_dir $stage.v]
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc area_of {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# standard cells without fill and decap
proc std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER" && \
      ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc core_utilization {{region {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$region eq ""} {
    set core [$block getCoreArea]
    set region [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
      [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  }
  lassign $region x0 y0 x1 y1
  set inside {}
  foreach inst [concat [std_cells] [macro_insts]] {
    if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
      lappend inside $inst
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      lappend inside $inst
    }
  }
  return [expr {[area_of $inside] / (($x1 - $x0) * ($y1 - $y0))}]
}

proc slvt_share {} {
  set cells [std_cells]
  set slvt 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [expr {[llength $cells] ? double($slvt) / [llength $cells] : 0.0}]
}

proc utilization_region {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] utilization_region]
  return [expr {$property eq "NULL" ? {} : [$property getValue]}]
}

proc corner_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# hold buffers are the cells that hold repair named hold<N>, and those of the ECO stage's mend
proc hold_buffer_share {} {
  set cells [std_cells]
  set hold {}
  foreach inst $cells {
    if {[regexp {^hold(_mend_)?\d+$} [$inst getName]]} {
      lappend hold $inst
    }
  }
  set total [area_of $cells]
  return [list [llength $hold] [expr {$total > 0 ? [area_of $hold] / $total : 0.0}]]
}

# register clock-pin latency at each corner, midway between early and late, without the memories
proc register_latency {clock} {
  set summary {}
  foreach corner [corner_names] {
    set times {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      lappend times [pin_latency $pin $corner]
    }
    set times [lsort -real [lsearch -all -inline -not $times {}]]
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend summary [format "%s %s latency %.1f to %.1f ps, mean %.1f ps" $clock $corner \
        [lindex $times 0] [lindex $times end] $mean]
    }
  }
  return $summary
}

proc pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# timing is reported only once the cells are placed
proc report_stage {stage {region {}} {timing 1}} {
  global report_dir
  set file [file join $report_dir $stage.rpt]
  set util [core_utilization $region]
  set lines {}
  if {$timing} {
    set wns [format "%.1f ps" [worst_slack -max]]
    set tns [format "%.1f ps" [total_negative_slack -max]]
  } else {
    set wns -
    set tns -
  }
  lassign [hold_buffer_share] hold_count hold_share
  lappend lines [format "%s: wns %s, tns %s, utilization %.1f%%, cells %d, slvt %.1f%%, hold buffers %d (%.2f%% of cell area)" \
    $stage $wns $tns [expr {100 * $util}] [llength [std_cells]] [expr {100 * [slvt_share]}] $hold_count \
    [expr {100 * $hold_share}]]
  if {$timing} {
    foreach corner [corner_names] {
      lappend lines [format "%s: %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
  }
  set channel [open $file w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
  report_design_area >> $file
  if {$timing} {
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout cap slew} >> $file
    report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  }
}

# signal nets that the router's violation report names
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "violation report $report names net $name, which the design lacks"
      }
      if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $stream
  return $nets
}

proc violation_count {report} {
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# A layout with shorts left by the router cannot be extracted. The signal nets in the violations lose their
# wires and are routed again, globally and in detail, up to the given number of rounds.
proc route_again {report rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [violation_nets $report]
    puts "route_again: round $round, [violation_count $report] violations, [llength $nets] signal nets"
    if {![llength $nets]} {
      return
    }
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report {*}[tool_options detailed_route]
  }
  puts "route_again: [violation_count $report] violations left"
}

# a level may cap the length of an unbuffered wire, which repair then splits
proc wire_length_limit {} {
  if {[info exists ::max_wire_length]} {
    return [list -max_wire_length $::max_wire_length]
  }
  return {}
}
