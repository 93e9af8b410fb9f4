# Placed database and flow settings against the floorplan and scan targets

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/macros.tcl
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$root/flow/settings.tcl"}]
set limits_file $root/signoff/tickseed.limits.toml
foreach file [list $::env(DATABASE) $settings_file $limits_file] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}
source $settings_file
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Utilization
# The core is sized for 52% of the routed design's cells, taps and macros, so the
# placed design comes in under that. The cap of 56% stops a run whose repair has
# grown the logic far beyond it.
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.2f%% of %.0f um2" $utilization [expr {$core_area / 1e6}]]
if {$utilization > 56.0} {
  fail [format "utilization %.2f%% is over 56%%" $utilization]
}

# Macro orientation, grid and tiers
set roles [macro_roles]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_pitch [[$tech findLayer M4] getPitch]
set stack_gap [ord::microns_to_dbu $stack_gap]
dict for {role inst} $roles {
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name is $orient, not upright"
  }
  if {[$box getDY] <= [$box getDX]} {
    fail "$name is not upright"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    fail "$name at x [um [$box xMin]] is off the site grid"
  }
  if {[$box yMin] % $m4_pitch != 0} {
    fail "$name at y [um [$box yMin]] has its M4 pins off the tracks"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign $role kind index lane
  set north [expr {($kind == "data" && $index < 2) || ($kind == "meta" && $index < 2) || $kind == "nexus"}]
  if {$north && [$box yMax] != [$core yMax] && [$box yMin] != [$core yMax] - 2 * [$box getDY] - $stack_gap} {
    fail "$name is not in the north tier against the core edge"
  }
  if {!$north && [$box yMin] != [$core yMin] && [$box yMin] != [$core yMin] + [$box getDY] + $stack_gap} {
    fail "$name is not in the south tier against the core edge"
  }
  set pins_east [expr {$orient == "MY"}]
  switch $kind {
    data  {set want_east [expr {$lane % 2 == 0}]}
    meta  {set want_east 1}
    nexus {set want_east 0}
  }
  if {$pins_east != $want_east} {
    fail "$name faces its pins the wrong way"
  }
}

# Pin channels and back-to-back pairs
set channel [ord::microns_to_dbu $pin_channel]
foreach bank {0 1 2 3} {
  foreach {west east} {0 1 2 3} {
    set width [expr {[[[macro_of $roles data $bank $east] getBBox] xMin] - [[[macro_of $roles data $bank $west] getBBox] xMax]}]
    if {$width < $channel || $width >= $channel + $site_width} {
      fail "pin channel of bank $bank lanes $west and $east is [um $width] um"
    }
  }
  set back [expr {[[[macro_of $roles data $bank 2] getBBox] xMin] - [[[macro_of $roles data $bank 1] getBBox] xMax]}]
  if {$back < 0 || $back >= $site_width} {
    fail "pairs of bank $bank are [um $back] um apart, not back to back"
  }
}

# Central gaps
set gap [ord::microns_to_dbu $central_gap]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach {west east} [central_macros $roles] {
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set y0 [[$west getBBox] yMin]
  set y1 [[$west getBBox] yMax]
  puts "central gap [um $x0] to [um $x1] um, [um [expr {$x1 - $x0}]] um wide"
  if {$x1 - $x0 < $gap || $x1 - $x0 >= $gap + $site_width} {
    fail "central gap at y [um $y0] is [um [expr {$x1 - $x0}]] um, not $central_gap"
  }
  if {$die_middle <= $x0 || $die_middle >= $x1} {
    fail "central gap at y [um $y0] does not hold the centre line"
  }
  dict set gaps $y0 [list $x0 $y0 $x1 $y1]
}

# Keep-outs and gaps free of cells
set keepout [ord::microns_to_dbu $macro_keepout]
set macro_boxes {}
foreach inst [dict values $roles] {
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    lassign $macro name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {[incr intruders] <= 10} {
        fail "[$inst getName] lies within the keep-out of $name"
      }
    }
  }
  foreach region [dict values $gaps] {
    lassign $region x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {[incr intruders] <= 10} {
        fail "[$inst getName] lies in a central gap"
      }
    }
  }
}
if {$intruders > 10} {
  fail "$intruders cells in keep-outs or gaps in all"
}

# Pin sides
set sides {
  west {hc_* hs_* axi_* scan_* test_mode mbist_* clk reg_clk rst_n reg_rst_n}
  east {sqa_* sqb_* cqa_* cqb_* path_*}
  north {dm_in*}
  south {dm_out*}
}
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    fail "$name is not placed"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {[$shape xMin] == [$die xMin]} {
    set side west
  } elseif {[$shape xMax] == [$die xMax]} {
    set side east
  } elseif {[$shape yMax] == [$die yMax]} {
    set side north
  } elseif {[$shape yMin] == [$die yMin]} {
    set side south
  } else {
    fail "$name is not on the die edge"
    continue
  }
  set want ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {$want == "" && [string match $pattern $name]} {
        set want $edge
      }
    }
  }
  if {$want != $side} {
    fail "$name is on the $side edge, not the [expr {$want == "" ? "planned" : $want}] one"
  }
  if {[string match sqa_* $name] || [string match cqa_* $name]} {
    if {$y < $die_centre_y} {
      fail "$name is on the lower half of the east edge"
    }
  }
  if {[string match sqb_* $name] || [string match cqb_* $name]} {
    if {$y > $die_centre_y} {
      fail "$name is on the upper half of the east edge"
    }
  }
  if {$name in {clk reg_clk} && abs($y - $die_centre_y) > [ord::microns_to_dbu 5.0]} {
    fail "$name is [um [expr {$y - $die_centre_y}]] um from the middle of the west edge"
  }
  dict set pin_place $name [list $x $layer]
}

# Data mover band
lassign [dm_band $roles] band_x0 band_x1
set low ""
set high ""
for {set i 0} {$i < 592} {incr i} {
  if {![dict exists $pin_place "dm_in\[$i\]"] || ![dict exists $pin_place "dm_out\[$i\]"]} {
    fail "dm_in\[$i\] or dm_out\[$i\] is missing"
    continue
  }
  lassign [dict get $pin_place "dm_in\[$i\]"] x_in layer_in
  lassign [dict get $pin_place "dm_out\[$i\]"] x_out layer_out
  set want [expr {$i % 2 == 0 ? "M5" : "M7"}]
  if {$x_in != $x_out} {
    fail "dm_in\[$i\] and dm_out\[$i\] are [um [expr {$x_out - $x_in}]] um apart in x"
  }
  if {$layer_in != $want || $layer_out != $want} {
    fail "dm_in\[$i\] on $layer_in and dm_out\[$i\] on $layer_out, not $want"
  }
  if {$x_in < $band_x0 || $x_in > $band_x1} {
    fail "dm_in\[$i\] at x [um $x_in] is outside the backs of the central macros"
  }
  if {$low == "" || $x_in < $low} {
    set low $x_in
  }
  if {$high == "" || $x_in > $high} {
    set high $x_in
  }
}
set band_width [ord::dbu_to_microns [expr {$high - $low}]]
puts [format "data mover band %.3f to %.3f um, %.2f um wide" [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $band_width]
if {$band_width < 50.0 || $band_width > 56.0} {
  fail [format "data mover band is %.2f um wide, not about 54" $band_width]
}

# M5 strap pairs in the band at the grid pitch, at least one over each central macro
set band_straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] != "M5" || [$shape getDY] < [ord::microns_to_dbu 50]} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {$x > $band_x0 && $x < $band_x1} {
        dict set band_straps "[$net getName] $x" 1
      }
    }
  }
}
set centres [band_strap_centres $roles]
set strap_count [dict size $band_straps]
puts "M5 straps in the data mover band: $strap_count"
if {$strap_count != 2 * [llength $centres]} {
  fail "$strap_count M5 straps run inside the data mover band, not the [expr {2 * [llength $centres]}] of the grid pitch"
}
set reach [ord::microns_to_dbu [expr {$strap_width + $strap_spacing}]]
foreach centre $centres {
  foreach name {VDD VSS} {
    set found 0
    dict for {key value} $band_straps {
      lassign $key net x
      if {$net == $name && abs($x - $centre) <= $reach} {
        set found 1
      }
    }
    if {!$found} {
      fail "no $name strap of the pair at x [um $centre] in the band"
    }
  }
}
foreach inst [lrange [central_macros $roles] 0 1] {
  set box [$inst getBBox]
  set over 0
  dict for {key value} $band_straps {
    set x [lindex $key 1]
    if {$x > [$box xMin] && $x < [$box xMax]} {
      incr over
    }
  }
  if {$over < 2} {
    fail "[$inst getName] has $over M5 straps over it in the band"
  }
}

# Scan flops and chains
set scan_flops {}
set sync_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x\d_} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF} $master]} {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_(core|reg)_reset[./]} $name] || [$inst findITerm RESETN] == "NULL"} {
      fail "$name ($master) is not a scan flop"
    } else {
      lappend sync_flops $name
    }
  }
}
puts "[llength $scan_flops] scan flops, [llength $sync_flops] synchronizer flops"
if {[llength $sync_flops] != 4} {
  fail "expected the two synchronizer stages of each reset, found [llength $sync_flops] flops"
}

# A chain is stitched once scan_out is driven, through buffers, by a scan flop or a
# lockup latch. Before that the outputs hang on tie cells.
proc scan_out_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
  }
}

set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  if {[regexp {^(SDF|DLL)} [scan_out_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]]} {
    set stitched 1
  }
}
if {!$stitched} {
  puts "chains not stitched yet"
} else {
  set lengths {}
  set visited [dict create]
  for {set chain 0} {$chain < 16} {incr chain} {
    # Walked back from scan_out, since every net has one driver, while a flop's QN
    # can feed functional buffers beside the next scan input.
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    for {set step 0} {1} {incr step} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$step >= 100000 || $driver == ""} {
        fail "chain $chain breaks $length flops before scan_out"
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master]} {
        set net [[$inst findITerm SI] getNet]
        incr length
        dict incr visited [$inst getName]
      } elseif {[regexp {^DLL} $master]} {
        set net [[$inst findITerm D] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        fail "chain $chain passes through [$inst getName] ($master)"
        break
      }
      if {$net == "NULL"} {
        fail "chain $chain breaks at an open input of [$inst getName]"
        break
      }
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "chains: $lengths"
  if {$longest > 1.05 * $shortest} {
    fail "chain lengths $shortest to $longest differ by more than 5%"
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    fail "[dict size $visited] of [llength $scan_flops] scan flops are on a chain"
  }
}

# Supply pins
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  fail "$floating supply pins are not connected"
}

# Routing layers
set limits [read [open $limits_file]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_signal
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply
lassign [split $signal_layers -] bottom top
if {$top != $top_signal} {
  fail "signal layers $signal_layers end above or below $top_signal"
}
if {[lindex [split $clock_layers -] 1] != $top_signal} {
  fail "clock layers $clock_layers do not end at $top_signal"
}
if {[lindex $mesh_layers end] != $top_supply} {
  fail "supply mesh $mesh_layers does not end at $top_supply"
}
set top_routing [[$tech findLayer $top_signal] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_routing} {
        fail "[$bterm getName] has a pin on [[$shape getTechLayer] getName]"
      }
    }
  }
}
set supply_layers_used [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set highest 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
          dict set supply_layers_used [[$shape getTechLayer] getName] 1
        }
      }
    }
    if {$highest != [[$tech findLayer $top_supply] getRoutingLevel]} {
      fail "[$net getName] straps end on level $highest, not $top_supply"
    }
  }
}
foreach layer $mesh_layers {
  if {![dict exists $supply_layers_used $layer]} {
    fail "no supply strap on $layer"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
