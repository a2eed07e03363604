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

proc read_views {corner} {
  global platform_dir vt_flavours macro_masters level

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }

  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*] 0]
    }
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_*.lib] 0]
  }

  # the memories have typical views only
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }

  if {$level eq "mcp_top"} {
    read_lef $::env(PARTITION_LEF)
    read_liberty [string map [list CORNER $corner] $::env(PARTITION_LIB)]
  }
}

proc read_constraints {} {
  global platform_dir dont_use_cells
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc load_netlist {} {
  global level
  read_views slow
  read_verilog $::env(NETLIST)
  link_design $level
  read_constraints
}

# behind the clock tree the port budgets count from the mean clock arrival
proc load_stage {stage {clocks ideal}} {
  global build_dir
  read_views slow
  read_db [file join $build_dir $stage.odb]
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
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

# timing is reported only once the cells are placed
proc report_stage {stage {region {}} {timing 1}} {
  global report_dir
  set file [file join $report_dir $stage.rpt]
  set util [core_utilization $region]
  if {$timing} {
    set wns [format "%.1f ps" [worst_slack -max]]
    set tns [format "%.1f ps" [total_negative_slack -max]]
  } else {
    set wns -
    set tns -
  }
  set summary [format "%s: wns %s, tns %s, utilization %.1f%%, cells %d, slvt %.1f%%" \
    $stage $wns $tns [expr {100 * $util}] [llength [std_cells]] [expr {100 * [slvt_share]}]]
  puts $summary
  set channel [open $file w]
  puts $channel $summary
  close $channel
  report_design_area >> $file
  if {$timing} {
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout cap slew} >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  }
}
