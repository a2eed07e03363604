set script_dir [file dirname [file normalize [info script]]]
set chain_procs_only 1
source [file join $script_dir chain_report.tcl]

set level $::env(LEVEL)
set failures 0

proc check {name ok detail} {
  puts [format "%-44s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

# targets of the specification, Floorplan and Scan and MBIST
set start_utilization 0.63
set chain_count 8
set legal_orientations {R0 MY MX R180}

# the layout's own bounds
# Placement adds repair buffers to the starting 63%, and above about 72% the block stops routing clean.
set placed_utilization {0.60 0.72}
set pin_edge_clearance 10.0
set scan_enable_fanout 64

# routing layers of the locked limits
proc limits_value {key} {
  global level script_dir
  set file [open [file join $script_dir .. signoff $level.limits.toml]]
  set text [read $file]
  close $file
  if {![regexp "\n$key = \"(\[A-Za-z0-9\]+)\"" $text -> value]} {
    error "no $key in signoff/$level.limits.toml"
  }
  return $value
}
set top_layer [limits_value top_layer]
set top_supply_layer [limits_value top_supply_layer]

# settings of the flow
source [file join $script_dir .. flow $level setup.tcl]
check "setting: starting utilization" [expr {abs($core_utilization - $start_utilization) < 1e-6}] $core_utilization
check "setting: highest routing layer" [expr {$max_routing_layer eq $top_layer}] "$max_routing_layer, limit $top_layer"
check "setting: scan chains" [expr {$scan_chain_count == $chain_count}] $scan_chain_count
check "setting: chain length limit" [expr {$scan_chain_limit <= $chain_limit}] $scan_chain_limit

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# utilization
# The top counts its own cells and memories over the top region between the channels.
set region {}
set property [odb::dbStringProperty_find $block utilization_region]
if {$property ne "NULL"} {
  set region [$property getValue]
} else {
  set region [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}
lassign $region region_left region_bottom region_right region_top
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {($level eq "mcp_top" && [$master getName] eq "mcp_channel") || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x > $region_left && $x < $region_right && $y > $region_bottom && $y < $region_top} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {$area / (($region_right - $region_left) * ($region_top - $region_bottom))}]
lassign $placed_utilization low high
check "placed: every instance placed" [expr {$unplaced == 0}] "$unplaced unplaced"
check "placed: utilization" [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%%, allowed %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[string match CORE* [[$inst getMaster] getType]]} {
    lappend cells $inst
  }
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b {margin 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 + $margin > $bx0 && $ax0 - $margin < $bx1 && $ay1 + $margin > $by0 && $ay0 - $margin < $by1}]
}

set bad_orientation {}
set outside {}
set facing {}
set clash {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[lsearch $legal_orientations [$inst getOrient]] < 0} {
    lappend bad_orientation "[$inst getName] [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [corners $box] [corners [$other getBBox]]]} {
      lappend clash [$inst getName]
    }
  }

  # a memory's pins lie on its left edge in R0 and MX, on its right edge in MY and R180
  if {[string match fake* [[$inst getMaster] getName]]} {
    set clearance [expr {round($pin_edge_clearance * $dbu)}]
    if {[$inst getOrient] in {R0 MX}} {
      set strip [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
    }
    set blocked [expr {[lindex $strip 0] < [$core xMin] || [lindex $strip 2] > [$core xMax]}]
    foreach other $macros {
      if {$other ne $inst && [overlaps $strip [corners [$other getBBox]]]} {
        set blocked 1
      }
    }
    if {$blocked} {
      lappend facing [$inst getName]
    }
  }
}
check "macros: orientation R0, MY, MX or R180" [expr {[llength $bad_orientation] == 0}] [lrange $bad_orientation 0 3]
check "macros: inside the die" [expr {[llength $outside] == 0}] [lrange $outside 0 3]
check "macros: no overlap" [expr {[llength $clash] == 0}] [lrange $clash 0 3]
check "macros: pin edge faces logic" [expr {[llength $facing] == 0}] [lrange $facing 0 3]

# keep-outs: memory halos, channels and the partitions
set halo [expr {round(1.0 * $dbu)}]
set keepouts {}
foreach inst $macros {
  lappend keepouts [corners [$inst getBBox]] [expr {[string match fake* [[$inst getMaster] getName]] ? $halo : 0}]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [corners [$blockage getBBox]] 0
  }
}
set intruders {}
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [corners [$inst getBBox]]
  foreach {keepout margin} $keepouts {
    if {[overlaps $box $keepout $margin]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
check "keep-outs: no cell in a halo or channel" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells [lrange $intruders 0 2]"

# pins
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        return [list west $layer [$box yMin]]
      }
      if {[$box xMax] >= [$die xMax]} {
        return [list east $layer [$box yMin]]
      }
      if {[$box yMin] <= [$die yMin]} {
        return [list south $layer [$box xMin]]
      }
      if {[$box yMax] >= [$die yMax]} {
        return [list north $layer [$box xMin]]
      }
      return [list inside $layer 0]
    }
  }
  return [list none none 0]
}

proc expected_side {name} {
  global level region_left region_right
  if {$level eq "mcp_channel"} {
    foreach {pattern side layers} {
      up_* east {M4 M6}
      dn_* west {M4 M6}
      {clk rst_n chan_id* ring_*} north {M5}
      {test_mode scan_en mbist_en scan_in* scan_out*} south {M5}
    } {
      if {[matches_any $name $pattern]} {
        return [list $side $layers {}]
      }
    }
  } else {
    foreach {pattern side layers span} [list \
      axi_* north {M5 M7} [list $region_left $region_right] \
      {d2d_* clk} south {M5 M7} [list $region_left $region_right] \
      {rst_n ring_* test_mode scan_en mbist_en scan_clk* scan_in* scan_out*} west {M4 M6} {}] {
      if {[matches_any $name $pattern]} {
        return [list $side $layers $span]
      }
    }
  }
  return [list any {} {}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set wrong_side {}
set above {}
set pin_height [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_side $bterm] side layer position
  lassign [expected_side $name] want layers span
  if {$side ne $want || [lsearch $layers $layer] < 0} {
    lappend wrong_side "$name $side $layer"
  } elseif {[llength $span] && ([um $position] < [lindex $span 0] || [um $position] > [lindex $span 1])} {
    lappend wrong_side "$name outside the top region"
  }
  if {[regexp {^M(\d)$} $layer -> number] && $number > [string range $top_layer 1 end]} {
    lappend above $name
  }
  if {[regexp {^(up|dn)_(.*)$} $name -> side_name rest]} {
    dict lappend pin_height $rest "$layer [um $position]"
  }
}
check "pins: side, layer and span" [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] [lrange $wrong_side 0 2]"
check "pins: no signal pin above $top_layer" [expr {[llength $above] == 0}] [lrange $above 0 3]
if {$level eq "mcp_channel"} {
  set uneven {}
  dict for {rest places} $pin_height {
    if {[llength $places] != 2 || [lindex $places 0] ne [lindex $places 1]} {
      lappend uneven $rest
    }
  }
  check "pins: up_ and dn_ twins on one track" [expr {[llength $uneven] == 0}] "[llength $uneven] [lrange $uneven 0 2]"
}

# supply pins and straps
set supply_layers {}
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[lsearch $supply_layers $layer] < 0} {
        lappend supply_layers $layer
      }
      if {$layer eq $top_supply_layer} {
        dict lappend straps [$net getName] [expr {[$box xMin] + [$box xMax]}]
      }
    }
  }
}
set highest [lindex [lsort -dictionary $supply_layers] end]
check "grid: top supply layer" [expr {$highest eq $top_supply_layer}] "$highest, limit $top_supply_layer"

# mirrored copies need the VDD and VSS straps of the partition symmetric about its vertical centre line
if {$level eq "mcp_channel"} {
  set mirror [expr {2 * ([$die xMin] + [$die xMax])}]
  set asymmetric 0
  dict for {net doubled} $straps {
    set centres [lsort -integer -unique $doubled]
    foreach centre $centres {
      if {[lsearch -integer -sorted $centres [expr {$mirror - $centre}]] < 0} {
        incr asymmetric
      }
    }
  }
  check "grid: $top_supply_layer straps symmetric" [expr {$asymmetric == 0 && [dict size $straps] == 2}] \
    "$asymmetric straps without a mirror"
}

# partitions on track in the top
if {$level eq "mcp_top"} {
  set off_track {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "mcp_channel"} {
      continue
    }
    set box [$inst getBBox]
    regexp {chan\D{0,4}(\d)} [$inst getName] -> channel
    set expected [expr {$channel < 2 ? "R0" : "MY"}]
    set x [expr {[um [$box xMin]] / 0.048}]
    set y [expr {[um [$box yMin]] / 0.192}]
    if {[$inst getOrient] ne $expected || abs($x - round($x)) > 1e-3 || abs($y - round($y)) > 1e-3} {
      lappend off_track "[$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]"
    }
  }
  check "partitions: orientation and tracks" [expr {[llength $off_track] == 0}] [lrange $off_track 0 1]
}

# scan enable tree: every SE pin behind buffers, no net of the tree over the fanout limit
set se_pins 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr se_pins
    } elseif {[single_input_cell $inst]} {
      lappend nets [output_of $inst]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set all_se 0
foreach inst $cells {
  if {[$inst findITerm SE] ne "NULL" && [[$inst getMaster] getName] ne "" && [string match SDF* [[$inst getMaster] getName]]} {
    incr all_se
  }
}
check "scan: scan_en buffered" [expr {$widest <= $scan_enable_fanout && $se_pins >= $all_se}] \
  "$se_pins SE pins reached for $all_se scan flops, widest net $widest loads, limit $scan_enable_fanout"

# scan chains
set chain_failures [report_chains $chain_count]
check "scan: $chain_count chains of at most $chain_limit flops" [expr {$chain_failures == 0}] "$chain_failures failed"

if {$failures} {
  puts "layout check: FAIL ($failures)"
  exit 1
}
puts "layout check: PASS"
