set corner $::env(CORNER)
set mode $::env(MODE)
set report [file join $::env(REPORT_DIR) flat_${mode}_${corner}.rpt]
set skew_limit 15.0
set failures {}
set_thread_count $::env(THREADS)
file mkdir $::env(REPORT_DIR)

source [file join [file dirname [info script]] corner_libs.tcl]
read_corner_libs $::env(PLATFORM_DIR) $corner

# both levels from their final netlists, the partition as a module
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier mcp_top
set partitions [get_cells -filter "ref_name == mcp_channel" *]
if {[llength $partitions] != 4} {
  error "expected 4 partition copies, found [llength $partitions]"
}

# parasitics of each level, the partition's once a copy
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# drivers that neither file annotates may only be those without loads (unused adder and buffer outputs)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set loaded_unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]} {
    incr loaded_unannotated
  }
}
if {$loaded_unannotated} {
  lappend failures "$loaded_unannotated loaded nets without parasitics"
}

# constraints of the mode
# The scan flops' Liberty gives D its setup and hold arcs under !SE and SI its arcs under SE, beside a
# default arc for each pin that holds whatever SE is. Without the default arcs the timer checks only the
# input that the mode's scan_en selects, so a path into D is not timed in shift mode, nor one into SI in
# the others.
set ::sta_cond_default_arcs_enabled 0
set ::clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]

# port paths
# The top's port budgets count from the mean clock arrival of the top's own registers, and sign-off and the
# port check time them so. Flat, that mean takes in the partitions' registers as well: ring_clk's fell from
# 668 to 411 ps at SS on R21, which failed hold at the top's ring station by 115 ps on the budget of the
# ring inputs alone. The ports' delays are removed here, so that the verdict is on the paths between
# registers and macros, across the levels and inside them; only delay limits from a port stay timed.
foreach clock [all_clocks] {
  foreach edge {{} -clock_fall} {
    unset_input_delay -clock $clock {*}$edge [all_inputs]
    unset_output_delay -clock $clock {*}$edge [all_outputs]
  }
}
foreach delay {max min} {
  foreach option {-from -to} ports [list [all_inputs] [all_outputs]] {
    foreach end [find_timing_paths $option $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      if {![$end is_path_delay]} {
        error "a port path is still timed against a clock: [get_full_name [get_property $end endpoint]]"
      }
    }
  }
}

# slack
set stream [open $report w]
puts $stream "flat timing of mcp_top with [llength $partitions] partitions, mode $mode, corner $corner"
puts $stream "drivers without parasitics: $unannotated, of which $loaded_unannotated have loads"
set summary {}
foreach {side delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set worst_ps [expr {$worst * 1e12}]
  lappend summary [format "%s %+.1f ps (%d failing ends)" $side $worst_ps [llength $failing]]
  if {$worst < 0} {
    lappend failures "$side [format %.1f $worst_ps] ps"
  }
  puts $stream "\n$side: worst [format %.1f $worst_ps] ps, [llength $failing] failing ends"
  close $stream
  report_checks -path_delay $delay -format end -group_path_count 20 >> $report
  report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} >> $report
  set stream [open $report a]
}

# skew across the boundaries
# Each end reached through a partition pin is taken with its worst hold path, and the clock arrivals at its
# two registers are compared where both registers are on one clock and on different levels. In shift mode
# the paths across levels end at D pins, which scan_en deselects, so no pair is found there.
proc level_of {pin} {
  global partitions
  set name [get_full_name $pin]
  foreach partition $partitions {
    if {[string first "[get_full_name $partition]/" $name] == 0} {
      return [get_full_name $partition]
    }
  }
  return top
}

if {$corner eq "fast"} {
  set worst [dict create top-partition {0.0 0 {}} partition-partition {0.0 0 {}}]
  foreach partition $partitions {
    set pins [get_pins -of_objects $partition -filter "direction != internal"]
    foreach end [find_timing_paths -through $pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      if {[get_property $start is_port] || [get_property $finish is_port]} {
        continue
      }
      set from [level_of $start]
      set to [level_of $finish]
      if {$from eq $to} {
        continue
      }
      set launch_clock [get_property $end startpoint_clock]
      set capture_clock [get_property $end endpoint_clock]
      if {$launch_clock eq "" || [get_name $launch_clock] ne [get_name $capture_clock]} {
        continue
      }
      set boundary [expr {"top" in [list $from $to] ? "top-partition" : "partition-partition"}]
      lassign [dict get $worst $boundary] largest pairs pair
      set skew [expr {abs([$end clk_skew]) * 1e12}]
      if {$skew > $largest} {
        set largest $skew
        set pair "[get_full_name $start] -> [get_full_name $finish]"
      }
      dict set worst $boundary [list $largest [incr pairs] $pair]
    }
  }
  dict for {boundary record} $worst {
    lassign $record largest pairs pair
    puts $stream "\n$boundary skew: worst [format %.1f $largest] ps over $pairs register pairs ($pair)"
    lappend summary [format "%s skew %.1f ps over %d pairs" $boundary $largest $pairs]
    if {$pairs == 0 && $mode ne "shift"} {
      lappend failures "no $boundary register pair"
    } elseif {$largest > $skew_limit} {
      lappend failures "$boundary skew [format %.1f $largest] ps over $skew_limit ps"
    }
  }
}
close $stream

set verdict [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "ok"}]
puts [format "flat %-5s %-4s %s  %s" $mode $corner [join $summary {, }] $verdict]
if {[llength $failures]} {
  exit 1
}
