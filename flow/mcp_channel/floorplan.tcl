source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir mcp_channel setup.tcl]

load_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size
# The scan twins are counted before the swap so that the core is sized for the netlist that is placed.
set cell_area 0.0
foreach inst [std_cells] {
  set twin [scan_twin [[$inst getMaster] getName]]
  set master [expr {$twin eq "" ? [$inst getMaster] : [[ord::get_db] findMaster $twin]}]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set macro_area [area_of [macro_insts]]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {($cell_area + $macro_area) / $core_utilization / $core_height}]

# die width
# A core of 8k+4 sites gives a die of an odd number of half M5 pitches, which keeps the north and south
# pins of a mirrored copy on track, and leaves equal margins, which keeps the supply straps symmetric.
set sites [expr {int(ceil($core_width / 0.054))}]
set sites [expr {$sites + (12 - $sites % 8) % 8}]
set die_width [expr {$sites * 0.054 + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre [expr {$die_width / 2.0}]

# macros
# One pseudo-channel fills the north edge and the other the south edge, as a rotation of each other by
# 180 degrees. The register file pair sits mid-width, and the other two memories stand one logic gap
# away on either side with their pin edges towards it, so the tall slot memory keeps the wider margin to
# the chain pins at the east and west edges.
proc pseudo_channel_of {inst} {
  if {[regexp {pc\D{0,3}(\d)} [$inst getName] -> pc]} {
    return $pc
  }
  error "floorplan: no pseudo-channel in the name of [$inst getName]"
}

set north {}
set south {}
foreach inst [macro_insts] {
  if {[pseudo_channel_of $inst] == 0} {
    lappend north $inst
  } else {
    lappend south $inst
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_row {insts row} {
  global core_left core_bottom core_top centre macro_gap register_file_gap register_file_width
  set register_files {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    lassign [macro_size $inst] width height
    set y [expr {$row eq "north" ? $core_top - $height - 0.048 : $core_bottom}]
    set master [[$inst getMaster] getName]
    set west [expr {($master eq "fakeram_256x128") == ($row eq "north")}]
    switch $master {
      fakeram_256x128 -
      fakeram7_64x256 {
        set reach [expr {$register_file_gap / 2 + $register_file_width + $macro_gap}]
        if {$west} {
          set placement [list [expr {$centre - $reach - $width}] [expr {$row eq "north" ? "MY" : "R180"}]]
        } else {
          set placement [list [expr {$centre + $reach}] [expr {$row eq "north" ? "R0" : "MX"}]]
        }
      }
      fakeregfile_64x64 {
        if {[llength $register_files] == 0} {
          set placement [list [expr {$centre - $register_file_gap / 2 - $width}] [expr {$row eq "north" ? "R0" : "MX"}]]
        } else {
          set placement [list [expr {$centre + $register_file_gap / 2}] [expr {$row eq "north" ? "MY" : "R180"}]]
        }
        lappend register_files $inst
      }
      default {
        error "floorplan: no place for macro [$inst getName]"
      }
    }
    lassign $placement x orient
    set x [expr {$core_left + [snap [expr {$x - $core_left}] 0.054]}]

    # without -exact the memory is moved onto the routing tracks of its pins
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
  }
}

set register_file_width [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
place_row $north north
place_row $south south

# pin edge clearance
# The placer packed cells up to the memories' pin edges, and after repair on a routed netlist the router
# left shorts there. The blockage is hard, since the legalizer ignores a soft one, and repair buffers and
# moved gates filled the slot memory's band until its pins could no longer be reached.
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
      }
    }
  }
  set width [expr {round($pin_edge_clearance * $dbu)}]
  if {[tcl::mathop::+ {*}$xs] / [llength $xs] > ([$box xMin] + [$box xMax]) / 2} {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]
  }
}

# chain pins
# Each up_ port and its dn_ twin share one track height, so that the chain nets between neighbours run
# straight across the channel.
proc track_heights {layer first last step} {
  set pitch [dict get {M4 0.048 M6 0.064} $layer]
  set offset [dict get {M4 0.012 M6 0.016} $layer]
  set heights {}
  set n [expr {int(ceil(($first - $offset) / $pitch))}]
  while {[set y [expr {$offset + $n * $pitch}]] <= $last} {
    lappend heights [list $layer $y]
    incr n $step
  }
  return $heights
}

set slots {}
foreach layer $chain_pin_layers {
  set slots [concat $slots [track_heights $layer $chain_pin_end_margin \
    [expr {$die_height - $chain_pin_end_margin}] $chain_pin_track_step]]
}
set slots [lsort -real -index 1 $slots]

set pairs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^up_(.*)$} [$bterm getName] -> rest]} {
    lappend pairs [list [$bterm getName] "dn_$rest"]
  }
}
set pairs [lsort -dictionary -index 0 $pairs]
if {[llength $pairs] > [llength $slots]} {
  error "floorplan: [llength $pairs] chain pin pairs on [llength $slots] tracks"
}

set step [expr {double([llength $slots]) / [llength $pairs]}]
set pin_length 0.5
set index 0
foreach pair $pairs {
  lassign [lindex $slots [expr {int($index * $step)}]] layer y
  lassign $pair up down
  place_pin -pin_name $up -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $y] \
    -pin_size [list $pin_length [expr {$layer eq "M4" ? 0.024 : 0.032}]]
  place_pin -pin_name $down -layer $layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length [expr {$layer eq "M4" ? 0.024 : 0.032}]]
  incr index
}
puts "floorplan: [llength $pairs] chain pin pairs on the east and west edges"

# north and south pins
# clk is set at mid-width for a short, balanced tree, the rest near the upstream corner.
proc side_ports {patterns} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[matches_any [$bterm getName] $patterns]} {
      lappend ports [$bterm getName]
    }
  }
  return [lsort -dictionary $ports]
}

proc m5_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

set north_ports [side_ports $north_pins]
set x [expr {$core_right - $side_pin_margin}]
foreach port $north_ports {
  if {$port eq "clk"} {
    set location [list [m5_track $centre] [expr {$die_height - $pin_length / 2}]]
  } else {
    set location [list [m5_track $x] [expr {$die_height - $pin_length / 2}]]
    set x [expr {$x - $side_pin_step}]
  }
  place_pin -pin_name $port -layer $side_pin_layer -location $location -pin_size [list 0.024 $pin_length]
}
set x [expr {$core_right - $side_pin_margin}]
foreach port [side_ports $south_pins] {
  place_pin -pin_name $port -layer $side_pin_layer -location [list [m5_track $x] [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  set x [expr {$x - $side_pin_step}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a side: [lrange $unplaced 0 9]"
}

# pass registers
# A region at mid-width holds the chain pass registers, so both legs of a chain bus are about half the block.
set region [odb::dbRegion_create $block pass_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($centre - $pass_band / 2) * $dbu)}] [$core yMin] \
  [expr {round(($centre + $pass_band / 2) * $dbu)}] [$core yMax]
set members 0
foreach inst [$block getInsts] {
  if {[matches_any [$inst getName] $pass_registers]} {
    $region addInst $inst
    incr members
  }
}
puts "floorplan: $members pass register cells in a [format %.0f $pass_band] um band at mid-width"

# rows, taps and grid
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file join $flow_dir mcp_channel pdn.tcl]

# scan flops
swap_scan_flops $scan_exclude

report_stage 1_floorplan {} 0
save_stage 1_floorplan
