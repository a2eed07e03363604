proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    return SDF${edge}x${size}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![string match VDD* [[$iterm getMTerm] getName]] && ![string match VSS* [[$iterm getMTerm] getName]]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  if {$region ne "NULL"} {
    $region addInst $new
  }
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  if {$placed} {
    $new setLocation $x $y
    $new setOrient $orient
    $new setPlacementStatus PLACED
  }
  return $new
}

# DFFHQx4 and the set/reset flops have no scan twin and stay out of the chains
proc swap_scan_flops {exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master] || [regexp {^SDF} $master]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq "" || [matches_any [$inst getName] $exclude]} {
      lappend kept [$inst getName]
      continue
    }
    set new [replace_master $inst [$db findMaster $twin]]
    [$new findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] left without scan"
  foreach name [lrange $kept 0 19] {
    puts "scan: no scan twin or excluded: $name"
  }
  return $swapped
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one column of the core per chain, up its left half and down its right half
proc order_chain {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {1 -1} {
    set rows {}
    foreach item $part {
      lassign $item inst x y
      set row [expr {$direction * ($y / $band)}]
      set column [expr {($row % 2) ? -$x : $x}]
      lappend rows [list $inst $row $column]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $rows]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc stage_master {flop} {
  regexp {_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> vt
  return [[ord::get_db] findMaster DFFLQNx1_ASAP7_75t_$vt]
}

proc add_stage {name flop} {
  set stage [odb::dbInst_create [ord::get_db_block] [stage_master $flop] $name]
  [$stage findITerm CLK] connect [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  return $stage
}

# the scan output ports come out of synthesis tied low
proc free_output_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net "NULL"
  }
  if {$net eq "NULL"} {
    set net [new_net "${port}_scan"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      set loads 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $driver
      }
    }
  }
  return $net
}

proc stitch_scan_chains {count limit map_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set total [llength $flops]
  set per_chain [expr {($total + $count - 1) / $count}]
  if {$per_chain + 2 > $limit} {
    puts "scan: $total flops need [expr {$per_chain + 2}] per chain, over the limit of $limit"
  }

  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(5.0 * $dbu)}]
  set columns [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [inst_centre $inst] 0]}]]
  set map [open $map_file w]
  puts $map "chain\tposition\tinstance\tcell"
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lmap item [lrange $columns [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {lindex $item 0}]
    set order [order_chain $members $band]

    set head [add_stage scan_head_$chain [lindex $order 0]]
    [$head findITerm D] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous $head
    foreach flop $order {
      [$flop findITerm SI] connect [output_net $previous]
      set previous $flop
    }
    set tail [add_stage scan_tail_$chain [lindex $order end]]
    [$tail findITerm D] connect [output_net $previous]
    [$tail findITerm QN] connect [free_output_port "scan_out\[$chain\]"]

    set position 0
    foreach inst [concat [list $head] $order [list $tail]] {
      puts $map "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]"
      incr position
    }
    puts "scan: chain $chain has [expr {[llength $order] + 2}] flops"
  }
  close $map
}
