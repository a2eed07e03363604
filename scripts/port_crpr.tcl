# Port slack of the top with the clock path shared by the two ends credited, one mode and corner a session.
#
# A port's budget counts from a reference register's clock pin. For an input the timer takes that register's
# clock arrival as the launch time with the other side's derates, and credits no reconvergence pessimism for
# the clock trunk that the reference register and the receiving register share (its reports show 0.0000
# there, while register-to-register paths on the trunk get 45 to 84 ps and an output-port path 44 ps).
# For each port's worst setup and hold path this script reads both clock paths from the timer's expanded
# report, finds the last pin that they share, and adds the difference of its two arrivals to the slack,
# as the timer does for two registers. Where the timer itself credited some, nothing is added.
set corner $::env(CORNER)
set mode $::env(MODE)
set report [file join $::env(REPORT_DIR) port_crpr_${mode}_${corner}.rpt]
set_thread_count $::env(THREADS)
file mkdir $::env(REPORT_DIR)

source [file join [file dirname [info script]] corner_libs.tcl]
read_corner_libs $::env(PLATFORM_DIR) $corner
# the partition by its timing view of this corner, as the top is signed off
read_liberty [string map [list CORNER $corner] $::env(PARTITION_LIB)]
read_verilog $::env(TOP_NETLIST)
link_design mcp_top
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]

# {pin time} of each timed line between two marker lines of a report
proc section {lines first last} {
  set rows {}
  set inside 0
  foreach line $lines {
    if {!$inside && [regexp $first $line]} {
      set inside 1
      continue
    }
    if {$inside && [regexp $last $line]} {
      return $rows
    }
    if {$inside && [regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
      lappend rows [list $pin $time]
    }
  }
  error "report section after '$first' has no end '$last'"
}

# the times of the clock edges that a report names; a path under a delay limit alone has one or none
proc edge_times {lines} {
  set found {}
  foreach line $lines {
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      lappend found $time
    }
  }
  return $found
}

# {raw credit} for the worst path of one side through a port; {} where the port has no such path
proc port_slack {port delay} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  sta::redirect_string_begin
  report_checks $option $port -path_delay $delay -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  set lines [split $text \n]
  if {![regexp -line {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no slack in the report for [get_full_name $port] ($delay)"
  }
  set edges [edge_times $lines]
  if {[llength $edges] != 2} {
    return [list $slack 0.0]
  }
  if {![regexp -line {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $text -> credited]} {
    error "no reconvergence line in the report for [get_full_name $port] ($delay)"
  }
  if {$credited != 0.0} {
    return [list $slack 0.0]
  }
  lassign $edges launch_edge capture_edge
  set launch [section $lines {clock \S+ \((rise|fall) edge\)} {data arrival time}]
  set capture [section [lrange $lines [lsearch -regexp $lines {data arrival time}] end] {clock \S+ \((rise|fall) edge\)} {data required time}]
  set credit 0.0
  foreach one $launch other $capture {
    if {$one eq "" || $other eq "" || [lindex $one 0] ne [lindex $other 0]} {
      break
    }
    set credit [expr {abs(([lindex $one 1] - $launch_edge) - ([lindex $other 1] - $capture_edge))}]
  }
  return [list $slack $credit]
}

set stream [open $report w]
puts $stream "port slack of mcp_top with the shared clock path credited, mode $mode, corner $corner (ps)"
puts $stream "port\tside\tslack\tcredit\tcredited slack"
set failures {}
set summary {}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set ports [lsort [lmap port [get_ports *] {
  if {[get_full_name $port] in $clock_sources} continue
  get_full_name $port
}]]
foreach {side delay} {setup max hold min} {
  set worst_raw 1e9
  set worst 1e9
  set raw_failing 0
  set failing 0
  set timed 0
  foreach name $ports {
    set result [port_slack [get_ports $name] $delay]
    if {![llength $result]} {
      continue
    }
    lassign $result slack credit
    incr timed
    set credited [expr {$slack + $credit}]
    set worst_raw [expr {min($worst_raw, $slack)}]
    set worst [expr {min($worst, $credited)}]
    if {$slack < 0} {
      incr raw_failing
    }
    if {$credited < 0} {
      incr failing
    }
    if {$slack < 0 || $credit > 0} {
      puts $stream [format "%s\t%s\t%.1f\t%.1f\t%.1f" $name $side $slack $credit $credited]
    }
  }
  if {!$timed} {
    lappend failures "no port timed for $side"
    continue
  }
  lappend summary [format "%s %+.1f ps as timed (%d ports), %+.1f ps credited (%d ports) of %d" \
    $side [expr {$worst_raw}] $raw_failing [expr {$worst}] $failing $timed]
  if {$worst < 0} {
    lappend failures [format "%s %.1f ps credited" $side [expr {$worst}]]
  }
}
puts $stream [join $summary \n]
close $stream

set verdict [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "ok"}]
puts [format "ports %-5s %-4s %s  %s" $mode $corner [join $summary {, }] $verdict]
if {[llength $failures]} {
  exit 1
}
