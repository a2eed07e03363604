source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir mcp_top setup.tcl]

load_netlist
set block [ord::get_db_block]
set db [ord::get_db]

# sizes
# The top region takes the top's cells and memories at the starting utilization over the full core height.
set partition_master [$db findMaster mcp_channel]
set dbu [$block getDbUnitsPerMicron]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set die_height [expr {$partition_height + 2 * $strip_height}]
set core_height [expr {$die_height - 2 * $core_margin}]

set cell_area 0.0
foreach inst [std_cells] {
  set twin [scan_twin [[$inst getMaster] getName]]
  set master [expr {$twin eq "" ? [$inst getMaster] : [$db findMaster $twin]}]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set memories {}
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] ne "mcp_channel"} {
    lappend memories $inst
  }
}
set memory_area [area_of $memories]
set region_width [expr {($cell_area + $memory_area) / $core_utilization / $core_height}]

# partition row
# Partition origins sit on a 0.432 um grid, a multiple of both the M5 pitch and the site width, and
# 7.104 um up, a multiple of the M4 and M6 pitches, so the pins of plain and mirrored copies are on track.
proc grid_floor {value} {
  global partition_grid
  return [expr {floor($value / $partition_grid + 1e-6) * $partition_grid}]
}
proc grid_ceil {value} {
  global partition_grid
  return [expr {ceil($value / $partition_grid - 1e-6) * $partition_grid}]
}

proc partition_instance {channel} {
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] eq "mcp_channel" && [regexp {chan\D{0,4}(\d)} [$inst getName] -> index] && $index == $channel} {
      return [$inst getName]
    }
  }
  error "floorplan: no partition for channel $channel"
}

set x [grid_ceil $end_width]
set placements {}
foreach {channel orient} $partitions {
  if {$channel eq "top"} {
    set region_left $x
    set x [grid_ceil [expr {$x + $region_width + $channel_width}]]
    set region_right [expr {$x - $channel_width}]
    continue
  }
  lappend placements [partition_instance $channel] $x $orient
  set x [expr {$x + $partition_width}]
  if {$channel == 1} {
    set x [expr {$x + $channel_width}]
  } elseif {$channel != 3} {
    set x [grid_floor [expr {$x + $channel_width}]]
  }
}
set die_width [expr {ceil(($x + $end_width) / 0.048) * 0.048}]
puts [format "floorplan: top cells %.0f um2, memories %.0f um2, top region %.3f to %.3f um, die %.3f x %.3f um" \
  $cell_area $memory_area $region_left $region_right $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

foreach {name x orient} $placements {
  place_macro -macro_name $name -location [list $x $strip_height] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
odb::dbStringProperty_create $block utilization_region [list $region_left $core_bottom $region_right $core_top]

# channels
# Channels and the die ends carry the chain nets and the west pins' wires, so they get no rows, which
# also keeps their row pieces from counting as rows without taps.
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($left - $row_left) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $sites $width
    }
    set start [expr {$row_left + int(ceil(double($right - $row_left) / $width)) * $width}]
    set sites [expr {($row_right - $start) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $width
    }
  }
}

proc blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

set partition_top [expr {$strip_height + $partition_height}]
set edges [list 0]
foreach {name x orient} $placements {
  lappend edges $x [expr {$x + $partition_width}]
}
lappend edges $die_width
set keepouts {}
foreach {left right} $edges {
  if {$right - $left > 0.001 && $right - $left <= $end_width + 0.5} {
    lappend keepouts [list $left $right]
  }
}
lappend keepouts [list [lindex $edges 4] $region_left] [list $region_right [lindex $edges 5]]
foreach keepout $keepouts {
  lassign $keepout left right
  cut_rows $left [expr {$strip_height - $macro_halo}] $right [expr {$partition_top + $macro_halo}]
  blockage $left $strip_height $right $partition_top
}

# chain nets between partitions
# These run straight across a channel that holds no cells, so the repairs must leave them without buffers.
# The ring nets between partitions run along the strips instead and are buffered there.
set straight 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set across 1
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne "mcp_channel" || ![string match {[ud][pn]_*} [[$iterm getMTerm] getName]]} {
      set across 0
      break
    }
  }
  if {$across} {
    $net setDoNotTouch 1
    incr straight
  }
}
puts "floorplan: $straight nets between partitions kept without buffers"

# memories
# The four ingress buffers stand in a row at mid-height, pin edges facing in pairs across two logic gaps,
# and the header queue stands on the second of them towards the AXI registers.
set ingress {}
set header_queue {}
foreach inst $memories {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ingress $inst
  } else {
    lappend header_queue $inst
  }
}
set ingress [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $ingress]
if {[llength $ingress] != 4 || [llength $header_queue] != 1} {
  error "floorplan: expected four ingress buffers and one header queue"
}
set memory_width [expr {[[[lindex $ingress 0] getMaster] getWidth] / double($dbu)}]
set memory_height [expr {[[[lindex $ingress 0] getMaster] getHeight] / double($dbu)}]
set gap [expr {($region_right - $region_left - 4 * $memory_width - 2 * $macro_halo) / 2}]
set y [expr {$core_bottom + [snap [expr {($die_height - $memory_height) / 2 - $core_bottom}] 0.27]}]
set columns [list \
  $region_left MY \
  [expr {$region_left + $memory_width + $gap}] R0 \
  [expr {$region_left + 2 * $memory_width + $gap + 2 * $macro_halo}] MY \
  [expr {$region_left + 3 * $memory_width + 2 * $gap + 2 * $macro_halo}] R0]
foreach inst $ingress {x orient} $columns {
  place_macro -macro_name [$inst getName] -location [list [grid_floor $x] $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
set x [grid_floor [lindex $columns 2]]
place_macro -macro_name [$header_queue getName] -orientation R0 \
  -location [list $x [expr {$y + $memory_height + 2 * $macro_halo}]]
$header_queue setPlacementStatus FIRM

# pins
proc ports_matching {patterns} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[matches_any [$bterm getName] $patterns]} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports_matching $north_pins] -region top:$region_left-$region_right
set_io_pin_constraint -pin_names [ports_matching $south_pins] -region bottom:$region_left-$region_right
set_io_pin_constraint -pin_names clk -region bottom:[expr {$centre - 1}]-[expr {$centre + 1}]
set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:*
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers

# rows, taps and grid
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join $flow_dir mcp_top pdn.tcl]

# scan flops
swap_scan_flops $scan_exclude

report_stage 1_floorplan [utilization_region] 0
save_stage 1_floorplan
