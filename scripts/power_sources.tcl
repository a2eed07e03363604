set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow mcp_top setup.tcl]

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set layer M9

# straps of each rail on the bump layer, as {centre bottom top} in microns
proc straps {net_name} {
  global block dbu layer
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
          [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  return $straps
}

# Each bump feeds every strap of its rail that passes under its pad, at the pad's centre line.
set points [dict create]
set missing {}
foreach net {VDD VSS} offset [list 0.0 [expr {$bump_pitch / 2}]] {
  set rail [straps $net]
  set list {}
  for {set x [expr {$bump_origin + $offset}]} {$x < [$die xMax] / $dbu} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_origin + $offset}]} {$y < [$die yMax] / $dbu} {set y [expr {$y + $bump_pitch}]} {
      set fed 0
      foreach strap $rail {
        lassign $strap centre bottom top
        if {abs($centre - $x) <= $bump_pad / 2 && $y >= $bottom && $y <= $top} {
          lappend list [format {["%s", %.3f, %.3f]} $layer $centre $y]
          incr fed
        }
      }
      if {!$fed} {
        lappend missing "$net bump at $x $y"
      }
    }
  }
  dict set points $net $list
}

if {[llength $missing]} {
  puts "power sources: bumps without a strap: [lrange $missing 0 4]"
  exit 1
}

set file [open $::env(OUT) w]
puts $file "\[power\]"
dict for {net list} $points {
  puts $file "sources.$net = \[[join $list {, }]\]"
  puts "power sources: $net [llength $list] points"
}
close $file
