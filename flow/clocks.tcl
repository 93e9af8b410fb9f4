# Clock-tree helpers: arrivals, macro clock gates, root delays

source /opt/signoff/sdc.tcl

proc sta_pin {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {[llength $found] != 1} {
    error "no timing pin [$inst getName]/$pin"
  }
  return $found
}

# Mean of early and late rising arrival at a pin, in ps, at one corner.
proc rise_arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  error "no clock arrival at [get_full_name $pin] at $corner"
}

# Mean register clock arrival of a clock at one corner, in ps.
proc mean_arrival_ps {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "no propagated arrival of $clock at $corner"
  }
  return [expr {[dict get $means $corner] * 1e12}]
}

proc macro_clock_iterm {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "[$gate getName] drives no macro"
}

proc macro_clock_pin {gate} {
  set iterm [macro_clock_iterm $gate]
  return [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
}

# Mean clock arrival at the 22 macro clock pins, in ps.
proc macro_mean_arrival_ps {corner} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set total [expr {$total + [rise_arrival_ps [macro_clock_pin $inst] $corner]}]
      incr count
    }
  }
  if {$count != 22} {
    error "found $count macro clock gates, not 22"
  }
  return [expr {$total / $count}]
}

# Advance of each macro clock pin on the mean flop clock, in ps: {gate advance}.
proc macro_advances_ps {corner} {
  set mean [mean_arrival_ps clk $corner]
  set advances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set advances $inst [expr {$mean - [rise_arrival_ps [macro_clock_pin $inst] $corner]}]
    }
  }
  return $advances
}

# The macro branch is delayed until its latest macro is just over the least advance.
# Both are judged at the fast corner, where the macros' input hold binds.
proc macro_advance_gap {} {
  global macro_advance_min_ps
  set least [tcl::mathfunc::min {*}[dict values [macro_advances_ps fast]]]
  puts [format "macro clock pins at least %.1f ps ahead of the mean flop clock at FF" $least]
  return [expr {$least - $macro_advance_min_ps - 5.0}]
}

proc macro_advance_shortfall {} {
  return [expr {-[macro_advance_gap]}]
}

# Delay buffers in front of the gates of macros that are further ahead than max_ps.
# Each buffer also moves the mean flop clock a little, so the last few picoseconds can
# take several passes (five on the 52% outline). The caller legalises the buffers.
set macro_clock_delays 0
proc trim_macro_advance {max_ps} {
  global root_delay_buffer
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics -placement
    set ahead [dict filter [macro_advances_ps fast] script {gate advance} {expr {$advance > $max_ps}}]
    if {[dict size $ahead] == 0} {
      return
    }
    dict for {gate advance} $ahead {
      # about 10 ps a buffer at FF
      set count [expr {max(1, int(($advance - $max_ps + 5.0) / 10.0))}]
      puts [format "  %s %.1f ps ahead: %d delay buffers" [$gate getName] $advance $count]
      lassign [$gate getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        # names from an earlier stage's session stay taken
        set name macro_clock_delay_[incr ::macro_clock_delays]
        while {[$block findInst $name] != "NULL" || [$block findNet $name] != "NULL"} {
          set name macro_clock_delay_[incr ::macro_clock_delays]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_delay_buffer] $name]
        set delayed [odb::dbNet_create $block $name]
        $delayed setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
      }
    }
  }
  error "macro clock advance still over $max_ps ps after eight passes"
}

proc register_gap {} {
  global register_lag_ps
  set gap [expr {[mean_arrival_ps clk slow] - [mean_arrival_ps reg_clk slow]}]
  puts [format "reg_clk mean insertion %.1f ps before clk's" $gap]
  return [expr {$gap + $register_lag_ps}]
}

# Delay buffers between a clock net's driver and its loads, one at a time, until the
# measure is within tolerance_ps of zero.
proc match_root_delay {net_name measure tolerance_ps} {
  global root_delay_buffer
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    error "no clock net $net_name"
  }
  for {set added 0} {$added < 40} {incr added} {
    estimate_parasitics -placement
    set gap [$measure]
    if {abs($gap) <= $tolerance_ps} {
      return
    }
    if {$gap < 0} {
      error "$net_name is already [format %.1f [expr {-$gap}]] ps late, which delay buffers can't mend"
    }
    set loads [$net getITerms]
    set inputs {}
    foreach iterm $loads {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    lassign [[[lindex $inputs 0] getInst] getLocation] x y
    set name ${net_name}_delay_$added
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_delay_buffer] $name]
    set delayed [odb::dbNet_create $block $name]
    $delayed setSigType CLOCK
    foreach iterm $inputs {
      $iterm disconnect
      $iterm connect $delayed
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
  }
  error "$net_name is still off after 40 delay buffers"
}

# Per clock and corner: mean, earliest and latest register clock arrival; and each
# macro clock pin's advance on the mean clk arrival.
proc report_clocks_summary {file} {
  set out [open $file w]
  puts $out [format "%-8s %-6s %9s %9s %9s %9s" clock corner mean_ps min_ps max_ps skew_ps]
  foreach clock {clk reg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
      set low 1e9
      set high -1e9
      dict for {pin corners} $pins {
        set t [expr {[dict get $corners $corner] * 1e12}]
        set low [expr {min($low, $t)}]
        set high [expr {max($high, $t)}]
      }
      puts $out [format "%-8s %-6s %9.1f %9.1f %9.1f %9.1f" $clock $corner \
        [expr {[dict get $means $corner] * 1e12}] $low $high [expr {$high - $low}]]
    }
  }
  puts $out ""
  puts $out [format "%-60s %10s %10s" macro_clock_pin advance_slow advance_fast]
  set mean_slow [mean_arrival_ps clk slow]
  set mean_fast [mean_arrival_ps clk fast]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [macro_clock_pin $inst]
    puts $out [format "%-60s %10.1f %10.1f" [get_full_name $pin] \
      [expr {$mean_slow - [rise_arrival_ps $pin slow]}] [expr {$mean_fast - [rise_arrival_ps $pin fast]}]]
  }
  close $out
}

# Fanout tree for a high-fanout signal net, by grid: loads in tiles of leaf_um square
# under one buffer each, those buffers in tiles of group_um under one buffer each, and
# all of those under one root buffer at their centre, driven by the net's driver.
# repair_design would instead chain hundreds of buffers one behind the other.
proc build_fanout_tree {net_name leaf_um group_um leaf_cell group_cell root_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  foreach {tile cell} [list $leaf_um $leaf_cell $group_um $group_cell 1e9 $root_cell] {
    set tile [ord::microns_to_dbu $tile]
    set groups [dict create]
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
    }
    set drivers {}
    set index 0
    dict for {key members} $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name ${net_name}_tree_${level}_$index
      set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
      set branch [odb::dbNet_create $block $name]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $branch
      lappend drivers [$buffer findITerm A]
      incr index
    }
    puts "$net_name tree level $level: $index [lindex $cell 0] buffers"
    set loads $drivers
    incr level
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}
