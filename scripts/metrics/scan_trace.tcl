# Forward trace of the scan chains in a database

# Scan inputs that a net reaches through buffers: the SI pin of a scan flop, the D pin of
# a lockup latch, or a scan_out port. A flop's QN also feeds functional logic, and repair
# may have put buffers between it and the next SI, so the whole buffer tree is searched.
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([regexp {^SDF[HL]x} $master] && $pin == "SI") || ([regexp {^DLL} $master] && $pin == "D")} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Chain from scan_in[index]: {flops lockups end error}, where end is the scan_out port
# reached and error says where the trace stopped, if it did.
proc trace_chain {block index} {
  set flops {}
  set lockups 0
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    return [list {} 0 "" "scan_in\[$index\] is missing or unconnected"]
  }
  set net [$bterm getNet]
  set seen [dict create]
  while {1} {
    set sinks [scan_sinks $net]
    set after [expr {[llength $flops] ? "flop [llength $flops] ([[lindex $flops end] getName])" : "scan_in\[$index\]"}]
    if {[llength $sinks] == 0} {
      return [list $flops $lockups "" "chain $index breaks after $after"]
    }
    if {[llength $sinks] > 1} {
      return [list $flops $lockups "" "chain $index forks into [llength $sinks] scan inputs after $after"]
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      return [list $flops $lockups [$sink getName] ""]
    }
    set inst [$sink getInst]
    if {[dict exists $seen [$inst getName]]} {
      return [list $flops $lockups "" "chain $index loops back to [$inst getName]"]
    }
    dict set seen [$inst getName] 1
    if {[regexp {^DLL} [[$inst getMaster] getName]]} {
      incr lockups
    } else {
      lappend flops $inst
    }
    set net [output_net $inst]
    if {$net == "NULL"} {
      return [list $flops $lockups "" "chain $index stops at the open output of [$inst getName]"]
    }
  }
}
