# ECO on the routed database by threshold-voltage swaps
# The three flavours of a cell share its footprint and pins, so a swap needs no new
# placement or routing. Repair that adds cells comes before the second detailed route
# (the ECO repair stage); the last violations after it are taken here with swaps alone,
# timed on extracted parasitics in the sign-off modes' own case analysis. The
# parasitics come from a SPEF that a session of its own extracted, since
# extract_parasitics drops the router's patch shapes from the database that it reads.
# ECO_PHASE=setup trims the macro clock advance on the macro branch's cells and then
# swaps for setup in func and bist, then drivers of nets over the slew target one flavour
# faster; ECO_PHASE=hold, in a session of its own on that
# phase's database, swaps for hold in every mode (the hold section says why).

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/clocks.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
rename_nets_named_like_cells $block
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_FILE)
}

# Flavours from slowest to fastest, and what the SLVT share may reach
set flavours {R L SL}
set slvt_share_max 0.25
set hold_setup_keep_ps 30
# Hold is swapped up to this slack, not to zero: on eco-6 sign-off's own extraction read
# the worst hold path 0.8 ps worse than the flow did (2.8 against 2.0 ps).
set hold_swap_target_ps 3.0

# Slew at the slow corner: the driver of a net whose worst pin is over this slew is swapped
# one flavour faster, in rounds. The limit is the library's 320 ps; the 15 ps below it are
# for sign-off's own extraction, whose slew against this flow's has not been measured. The
# first route of a clean build (run clean-1) read 13 pins of two nets at 321 to 331 ps
# on this flow's extraction, with no cell that the route-fix list names among them.
set slew_swap_target_ps 305
# A hold swap does not slow a cell whose net is over this slew, so that a slower flavour
# does not take the net over the limit.
set hold_slew_keep_ps 280

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    return $flavour
  }
  return ""
}

# The same cell one flavour faster (step 1) or slower (step -1), or NULL. The kinds
# barred from new cells stay as they are: swapping a scan flop's flavour rebuilds its
# timing arcs, and a path found before the swap then crashes the timer.
proc other_flavour {inst step} {
  global flavours dont_use_cells
  set master [$inst getMaster]
  set flavour [flavour_of $master]
  set index [lsearch -exact $flavours $flavour]
  if {$index < 0 || [$master isBlock] || [$master getType] != "CORE" || [$inst isDoNotTouch]} {
    return NULL
  }
  set next [lindex $flavours [expr {$index + $step}]]
  if {$next == ""} {
    return NULL
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern [$master getName]]} {
      return NULL
    }
  }
  regsub {_(R|L|SL)$} [$master getName] "_$next" name
  return [[ord::get_db] findMaster $name]
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [flavour_of [$inst getMaster]]
    if {$flavour != ""} {
      incr cells
      if {$flavour == "SL"} {
        incr slvt
      }
    }
  }
  return [expr {double($slvt) / $cells}]
}

# A scan register one flavour slower, or NULL. Scan registers are barred from new cells
# (dont_use), but a hold path's launch register may trade its clock-to-output for hold:
# on eco-7 the reg_clk to clk path into u_regs.nexus_lo[16] had no slower cell left
# between the registers (-1.7 ps), and its SDFHx1 launch register one flavour slower
# gave 8.7 ps more.
proc slower_register {inst} {
  global flavours
  set master [$inst getMaster]
  if {![regexp {^(SDFH\w+_ASAP7_75t_)(L|SL)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set next [lindex $flavours [expr {[lsearch -exact $flavours $flavour] - 1}]]
  return [[ord::get_db] findMaster $stem$next]
}

# Cells on a path, the clock network aside
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] != "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend cells $inst
    }
  }
  return $cells
}

proc worst_slacks {what} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "%s: setup %.1f ps, hold %.1f ps, SLVT %.2f%%" $what [expr {$setup * 1e12}] \
    [expr {$hold * 1e12}] [expr {[slvt_share] * 100}]]
  return [list $setup $hold]
}

# Setup: every cell of each failing path one flavour faster, worst paths first
proc swap_for_setup {} {
  global slvt_share_max
  set swaps 0
  for {set round 1} {$round <= 12} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack]
    if {[llength $ends] == 0 || [slvt_share] > $slvt_share_max} {
      break
    }
    set done [dict create]
    foreach path_end $ends {
      foreach inst [path_cells $path_end] {
        if {[dict exists $done [$inst getName]]} {
          continue
        }
        dict set done [$inst getName] 1
        set faster [other_flavour $inst 1]
        if {$faster != "NULL"} {
          $inst swapMaster $faster
          incr swaps
        }
      }
    }
    puts "setup round $round: [llength $ends] paths, $swaps swaps so far"
  }
  return $swaps
}

# Hold: cells of each failing path one flavour slower where their setup slack allows,
# found in one pass over every mode and swapped together. After any swap, the paths that
# the timer finds in the same session can crash it on a stale timing arc (eco-8 trial:
# hold paths read after the setup swaps stopped in Path::prevArc, with and without the
# delays invalidated), so the hold swaps run in a session of their own, which reads only
# slacks after its swaps.
proc hold_candidates {chosen} {
  global hold_setup_keep_ps hold_swap_target_ps hold_slew_keep_ps
  set ends [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $hold_swap_target_ps -sort_by_slack]
  # Every path's cells are read before any setup slack: reading a pin's setup slack
  # makes the timer search again, and the hold paths found before it then point at
  # stale timing arcs (eco-8 trial: Path::prevArc stopped the session).
  set cells {}
  foreach path_end $ends {
    lappend cells {*}[path_cells $path_end]
  }
  set path_count [llength $ends]
  unset ends
  foreach inst $cells {
    set name [$inst getName]
    if {[dict exists $chosen $name]} {
      continue
    }
    set slower [other_flavour $inst -1]
    if {$slower == "NULL"} {
      set slower [slower_register $inst]
    }
    if {$slower == "NULL"} {
      continue
    }
    set keep 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
        if {$pin != "" && [get_property $pin slack_max] < $hold_setup_keep_ps} {
          set keep 0
        }
        if {$keep && [$iterm getNet] != "NULL" && [net_worst_slew [$iterm getNet]] > $hold_slew_keep_ps} {
          set keep 0
        }
      }
    }
    if {$keep} {
      dict set chosen $name [list $inst $slower]
    }
  }
  puts "hold: $path_count paths under $hold_swap_target_ps ps, [dict size $chosen] cells chosen so far"
  return $chosen
}

# Worst slew at the slow corner over a net's driver and loads, in ps
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin != ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Signal nets over the slew target, worst first: {net slew driver}, driver NULL where the
# net has no cell driver
proc nets_over_slew {target} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set slew [net_worst_slew $net]
    if {$slew <= $target} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lappend over [list $net $slew $driver]
  }
  return [lsort -real -decreasing -index 1 $over]
}

# Slew: the driver of each net over the target one flavour faster, in rounds, clock nets
# aside (a clock cell's flavour moves its branch's arrival). What is left is written to
# 8_eco_slew.rpt and printed.
proc swap_for_slew {report_file} {
  global slew_swap_target_ps
  set swaps 0
  for {set round 1} {$round <= 3} {incr round} {
    set over [nets_over_slew $slew_swap_target_ps]
    set round_swaps 0
    foreach entry $over {
      lassign $entry net slew driver
      if {$driver == "NULL" || [$net getSigType] == "CLOCK"} {
        continue
      }
      set faster [other_flavour $driver 1]
      if {$faster != "NULL"} {
        puts [format "slew: %s %.1f ps, driver %s %s to %s" [$net getName] $slew [$driver getName] \
          [[$driver getMaster] getName] [$faster getName]]
        $driver swapMaster $faster
        incr round_swaps
      }
    }
    incr swaps $round_swaps
    puts "slew round $round: [llength $over] nets over $slew_swap_target_ps ps, $round_swaps swaps"
    if {$round_swaps == 0} {
      break
    }
  }
  set handle [open $report_file w]
  set over [nets_over_slew $slew_swap_target_ps]
  puts $handle "Nets over $slew_swap_target_ps ps of slew at the slow corner after $swaps swaps: [llength $over]"
  foreach entry $over {
    lassign $entry net slew driver
    set master [expr {$driver == "NULL" ? "port" : [[$driver getMaster] getName]}]
    puts $handle [format "%s %.1f ps driver %s (%s)%s" [$net getName] $slew \
      [expr {$driver == "NULL" ? "-" : [$driver getName]}] $master \
      [expr {$slew > 320.0 ? " over the limit" : ""}]]
  }
  close $handle
  puts "ECO: $swaps swaps for slew, [llength $over] nets left over $slew_swap_target_ps ps ($report_file)"
  return $swaps
}

proc each_mode {what} {
  worst_slacks "$what, func"
  set_case_analysis 1 [get_ports mbist_mode]
  worst_slacks "$what, bist"
  set_case_analysis 0 [get_ports mbist_mode]
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  worst_slacks "$what, shift (functional periods)"
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Macro clock advance by flavour
# The plan puts every macro clock pin 40 to 60 ps ahead of the mean flop clock at FF.
# The tree stage aims at 44 to 54 ps on placement parasitics, and the routed layout of
# the sixth pass read 44.8 to 80.0 ps once extracted: the six macros under wire13956
# (data bank 1 and metadata banks 0 and 1, north tier) were 63.7 to 80.0 ps ahead.
# The macro branch from clk_macro_buffer down drives macros alone, so its cells can
# change flavour without a new route: on that layout a BUFx2 delay buffer L to R took
# 5.5 ps, an ICGx4 L to R 4.4 ps and the BUFx16f wire buffer SL to R 5.8 ps. Their
# own cells alone left the two metadata macros at 61.8 and 64.3 ps (eco-8 trials), so
# the shared cells nearer the root are slowed too, and a macro that would then fall
# under the aim gets its own cells one flavour faster first.
set macro_advance_aim_ps {46.0 57.0}
set macro_advance_step_ps 6.0
proc other_clock_master {inst step} {
  set order {SL L R}
  if {![regexp {^(\w+_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem flavour]} {
    return NULL
  }
  set next [lindex $order [expr {[lsearch -exact $order $flavour] - $step}]]
  if {$next == "" || [lsearch -exact $order $next] < 0} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$next]
}

# Cells from each macro's clock gate up to clk_macro_buffer, the macro tree's root,
# nearest first: {gate {cells}}
proc macro_branches {} {
  set branches {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set cells [list $gate]
    set net [[$gate findITerm CLK] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver == ""} {
        error "the clock branch of [$gate getName] does not reach clk_macro_buffer"
      }
      lappend cells $driver
      if {[$driver getName] == "clk_macro_buffer"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict set branches $gate $cells
  }
  return $branches
}

proc trim_macro_advance_by_flavour {} {
  global macro_advance_aim_ps macro_advance_step_ps
  lassign $macro_advance_aim_ps low high
  set step $macro_advance_step_ps
  set branches [macro_branches]
  set below [dict create]
  dict for {gate cells} $branches {
    foreach cell $cells {
      dict lappend below [$cell getName] $gate
    }
  }
  set swaps 0
  # A cell moves one way only, so that the rounds cannot undo each other.
  set direction [dict create]
  for {set round 1} {$round <= 12} {incr round} {
    set advances [macro_advances_ps fast]
    set sped [dict create]
    set over [lsort -real -decreasing -stride 2 -index 1 \
      [dict filter $advances script {gate advance} {expr {$advance > $high}}]]
    set low_set [dict filter $advances script {gate advance} {expr {$advance < $low + $step}}]
    puts [format "macro clock advance at FF, round %d: %.1f to %.1f ps, %d macros over %.1f" $round \
      [tcl::mathfunc::min {*}[dict values $advances]] [tcl::mathfunc::max {*}[dict values $advances]] \
      [expr {[llength $over] / 2}] $high]
    if {[llength $over] == 0} {
      return $swaps
    }
    set chosen [dict create]
    foreach {gate advance} $over {
      puts [format "  %s %.1f ps ahead" [$gate getName] $advance]
      # The cell farthest from the macro whose macros all stay in the aim once slowed
      set blocked {}
      foreach cell [lreverse [dict get $branches $gate]] {
        set name [$cell getName]
        set slower [other_clock_master $cell -1]
        if {[dict exists $chosen $name]} {
          break
        }
        if {[dict exists $direction $name] && [dict get $direction $name] != -1} {
          set slower NULL
        }
        set low_below [lmap other [dict get $below $name] {
          expr {[dict exists $low_set $other] ? $other : [continue]}
        }]
        if {$slower != "NULL" && [llength $low_below] == 0} {
          dict set chosen $name [list $cell $slower -1]
          break
        }
        if {$slower != "NULL"} {
          lappend blocked {*}$low_below
        }
      }
      # Macros that block a shared cell get one of their own cells one flavour faster
      foreach other [lsort -unique $blocked] {
        if {[dict exists $sped [$other getName]]} {
          continue
        }
        dict set sped [$other getName] 1
        foreach cell [dict get $branches $other] {
          set name [$cell getName]
          if {[llength [dict get $below $name]] > 1} {
            break
          }
          set faster [other_clock_master $cell 1]
          if {[dict exists $direction $name] && [dict get $direction $name] != 1} {
            set faster NULL
          }
          if {$faster != "NULL" && ![dict exists $chosen $name]} {
            dict set chosen $name [list $cell $faster 1]
            break
          }
        }
      }
    }
    if {[dict size $chosen] == 0} {
      puts "macro clock advance: no cell left to change"
      return $swaps
    }
    dict for {name change} $chosen {
      lassign $change cell master way
      puts "  $name [[$cell getMaster] getName] to [$master getName]"
      $cell swapMaster $master
      dict set direction $name $way
      incr swaps
    }
  }
  return $swaps
}

set phase $::env(ECO_PHASE)
if {$phase == "setup"} {
  set clock_swaps [trim_macro_advance_by_flavour]
  puts "ECO: $clock_swaps macro clock cells one flavour slower or faster"
  # Functional mode, then BIST mode
  lassign [worst_slacks "before the ECO, func"] setup_before hold_before
  report_tns -digits 1 > $report_dir/8_eco_before.rpt
  report_worst_slack -max -digits 1 >> $report_dir/8_eco_before.rpt
  report_worst_slack -min -digits 1 >> $report_dir/8_eco_before.rpt
  set setup_swaps [swap_for_setup]
  worst_slacks "after the setup swaps, func"
  set_case_analysis 1 [get_ports mbist_mode]
  worst_slacks "before the setup swaps, bist"
  incr setup_swaps [swap_for_setup]
  worst_slacks "after the setup swaps, bist"
  set_case_analysis 0 [get_ports mbist_mode]
  puts "ECO: $setup_swaps swaps for setup"
  swap_for_slew $report_dir/8_eco_slew.rpt
  worst_slacks "after the slew swaps, func"
} elseif {$phase == "hold"} {
  # Every mode's candidates first (shift with its 10 ns period leaves setup far from
  # binding, so it is read for hold alone), then one set of swaps.
  each_mode "before the hold swaps"
  set chosen [hold_candidates [dict create]]
  set_case_analysis 1 [get_ports mbist_mode]
  set chosen [hold_candidates $chosen]
  set_case_analysis 0 [get_ports mbist_mode]
  set_case_analysis 1 [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set chosen [hold_candidates $chosen]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set registers 0
  dict for {name pair} $chosen {
    lassign $pair inst slower
    puts "hold: $name [[$inst getMaster] getName] to [$slower getName]"
    if {[slower_register $inst] != "NULL"} {
      incr registers
    }
    $inst swapMaster $slower
  }
  each_mode "after the hold swaps"
  puts "ECO: [dict size $chosen] swaps for hold, $registers of them launch registers"
} else {
  error "ECO_PHASE must be setup or hold, not '$phase'"
}

check_placement -verbose
check_supplies $block
write_db $::env(OUTPUT_DB)

report_worst_slack -max -digits 1 > $report_dir/8_eco_after_$phase.rpt
report_worst_slack -min -digits 1 >> $report_dir/8_eco_after_$phase.rpt
report_tns -digits 1 >> $report_dir/8_eco_after_$phase.rpt
if {$phase == "hold"} {
  report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/8_eco_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/8_eco_hold.rpt
}
