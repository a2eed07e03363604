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
if {$corner eq "slow"} {
  set edge_detail 2.0
  set lef [file join $build_dir $level.lef]
  write_abstract_lef -bloat_factor 0 -edge_detail $edge_detail $lef
  puts [exec python3 [file join [file dirname [info script]] lef_pins.py] $lef $edge_detail]
}
