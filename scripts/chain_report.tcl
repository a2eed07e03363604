set chain_limit 2500

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)[HL]} [[$inst getMaster] getName]]
}

proc falling_edge {inst} {
  return [regexp {^(SDF|DFF)L} [[$inst getMaster] getName]]
}

proc single_input_cell {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![is_flop $inst]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# next stage of a chain from a net: a scan input, the data input of a falling-edge stage, or a scan output
# port, looked for through buffers and inverters
proc next_stage {net} {
  set frontier [list $net 0]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach {current inversions} $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [falling_edge $inst] && [string match DFF* [[$inst getMaster] getName]])} {
          return [list flop $inst $inversions]
        }
        if {[single_input_cell $inst]} {
          set out [output_of $inst]
          if {$out ne "NULL"} {
            set inverting [string match INV* [[$inst getMaster] getName]]
            lappend next $out [expr {$inversions + $inverting}]
          }
        }
      }
    }
    set frontier $next
  }
  return [list none {} 0]
}

# one chain from its scan input port: flop count, first and last flop, end port, inversions
proc trace_chain {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set inversions 0
  if {$net eq "NULL"} {
    return [list flops {} end none inversions 0]
  }
  while {1} {
    lassign [next_stage $net] kind item count
    incr inversions $count
    if {$kind ne "flop"} {
      return [list flops $flops end [expr {$kind eq "port" ? $item : "none"}] inversions $inversions]
    }
    if {[llength $flops] > 4 * $::chain_limit} {
      return [list flops $flops end loop inversions $inversions]
    }
    lappend flops $item
    set q [$item findITerm QN]
    if {$q eq "NULL"} {
      set q [$item findITerm Q]
    } else {
      incr inversions
    }
    set net [$q getNet]
    if {$net eq "NULL"} {
      return [list flops $flops end none inversions $inversions]
    }
  }
}

# the chains of a level start at scan_in[0] onwards, the partitions' own at higher indices
proc level_chains {count} {
  set ports {}
  for {set index 0} {$index < $count} {incr index} {
    lappend ports "scan_in\[$index\]"
  }
  return $ports
}

# prints the table and returns the number of failed chains
proc report_chains {expected} {
  set failed 0
  set ports [level_chains $expected]
  puts [format "%-14s %-14s %7s %-26s %-26s %10s  %s" chain end flops first last inversions result]
  foreach port $ports {
    set chain [trace_chain $port]
    set flops [dict get $chain flops]
    set problems {}
    if {[llength $flops] == 0} {
      lappend problems "no flop"
    } else {
      if {![falling_edge [lindex $flops 0]] || ![falling_edge [lindex $flops end]]} {
        lappend problems "not framed by falling-edge stages"
      }
    }
    if {[llength $flops] > $::chain_limit} {
      lappend problems "over $::chain_limit flops"
    }
    if {![string match scan_out* [dict get $chain end]]} {
      lappend problems "does not reach a scan output"
    }
    set first [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}]
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]
    puts [format "%-14s %-14s %7d %-26s %-26s %10d  %s" $port [dict get $chain end] [llength $flops] \
      [string range $first 0 25] [string range $last 0 25] [dict get $chain inversions] \
      [expr {[llength $problems] ? "FAIL: [join $problems {, }]" : "ok"}]]
    if {[llength $problems]} {
      incr failed
    }
  }
  return $failed
}

if {![info exists chain_procs_only]} {
  read_db $::env(DB)
  set failed [report_chains 8]
  if {$failed} {
    puts "chains: FAIL ($failed)"
    exit 1
  }
  puts "chains: PASS"
}
