source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
read_views $corner
read_db [file join $build_dir $stage.odb]

# views for the top
# The driving cell of the clock port would be counted into every arc of the model, so the view is written
# from a copy of the constraints without set_driving_cell.
set view_sdc [file join $build_dir views_$corner.sdc]
set source [open $::env(SDC)]
set copy [open $view_sdc w]
foreach line [split [regsub -all {\\\n} [read $source] { }] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# the view carries the clock latency that the top balances against, and the parasitics come first
# because the port budgets count from the mean clock arrival on them
source $platform_dir/setRC.tcl
read_spef [file join $build_dir $stage.spef]
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level [file join $build_dir ${level}_$corner.lib]
# The top wires its pins at the boundary, so the abstract keeps the partition's own shapes exactly near
# the edge and closes the rest. Grown and merged shapes reach the pins and leave no legal way into them.
# The abstract lists the pins' own wires as obstructions, which a top wire ending on a pin meets in its
# end-of-line keep-out; lef_pins.py gives that metal back to the pins.
# cuts near the edge
# The abstract has no cut shapes, so a top via on a pin could stand too close to the partition's own via
# on it, unseen by the router (V4 and V5 spacing at sign-off, R17). They are added as obstructions.
proc edge_cuts {path band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set limit [expr {round($band * $dbu)}]
  set x0 [expr {[$die xMin] + $limit}]
  set x1 [expr {[$die xMax] - $limit}]
  set y0 [expr {[$die yMin] + $limit}]
  set y1 [expr {[$die yMax] - $limit}]
  set out [open $path w]
  set count 0
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        continue
      }
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] vx vy
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
          continue
        }
        puts $out [format "%s %.4f %.4f %.4f %.4f" [$layer getName] \
          [expr {($vx + [$box xMin] - [$die xMin]) / double($dbu)}] [expr {($vy + [$box yMin] - [$die yMin]) / double($dbu)}] \
          [expr {($vx + [$box xMax] - [$die xMin]) / double($dbu)}] [expr {($vy + [$box yMax] - [$die yMin]) / double($dbu)}]]
        incr count
      }
    }
  }
  close $out
  puts "views: $count cut shapes of signal wires within $band um of the edge"
}

if {$corner eq "slow"} {
  set edge_detail 2.0
  set lef [file join $build_dir $level.lef]
  set cuts [file join $build_dir edge_cuts.txt]
  write_abstract_lef -bloat_factor 0 -edge_detail $edge_detail $lef
  edge_cuts $cuts $edge_detail
  puts [exec python3 [file join [file dirname [info script]] lef_pins.py] $lef $edge_detail $cuts]
}
