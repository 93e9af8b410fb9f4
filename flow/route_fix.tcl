# Repair of the detailed route's last markers on the routed database
#
# The cells of FIX_RESIZES take a stronger master, where a net's slew is over its limit,
# growing east into free sites or, where a cell stands east of them, west
# (flow/route_fix_place.tcl), and the cells of FIX_MOVES move along their rows by whole sites
# into free space, where a marker
# sits on the pins of cells that abut. The nets that the markers of the first route's report
# name, the nets of the moved cells, and the short signal nets with a wire shape within
# FIX_MARGIN um of a marker lose their wires and are routed again along their global-route
# guides. Every other net keeps its wires as fixed shapes. The router's rule check then reads
# the touched nets' extent, and the nets of what it marks are routed again in a further round
# (see Routing rounds). The two lists are written for one layout: an entry whose cell is not
# at its listed place, or a resize with no room beside its cell, belongs to another layout and
# is not applied, and the stage's report 8_fix_lists.rpt says so (see Layout of the lists). With no marker in the report and no
# resize applied the database is written unchanged and no cell moves. Markers of the router or
# of the rule check left after the last round stop the stage.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/route_fix_place.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
# Only nets of at most FIX_MARGIN_PINS pins join by nearness, so that a long net's route stays.
set margin [ord::microns_to_dbu [expr {[info exists ::env(FIX_MARGIN)] ? $::env(FIX_MARGIN) : 0.0}]]
set margin_pins [expr {[info exists ::env(FIX_MARGIN_PINS)] ? $::env(FIX_MARGIN_PINS) : 4}]

# Marker reports
# A report of the router (detailed_route -output_drc, drt::check_drc -output_file) lists each
# marker as its type, its sources and its box. A line of any other form stops the stage.
proc read_markers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set markers {}
  set current {}
  foreach line [split $text "\n"] {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set current [list type [string trim $type] nets {}]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict lappend current nets $name
        }
      }
    } elseif {[regexp {^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)$} \
        $line -> x0 y0 x1 y1 layer]} {
      if {$current eq {}} {
        error "marker box without a violation type in $file: $line"
      }
      dict set current box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
      dict set current layer $layer
      lappend markers $current
      puts "marker: [dict get $current type] on $layer at ($x0 $y0) - ($x1 $y1), nets [dict get $current nets]"
      set current {}
    } elseif {[string trim $line] ne ""} {
      error "unread line in $file: $line"
    }
  }
  set expected [regexp -all -line {^violation type:} $text]
  if {[llength $markers] != $expected} {
    error "read [llength $markers] marker boxes of $expected markers in $file"
  }
  return $markers
}

# Markers of the first route
set markers [read_markers $::env(DRC_REPORT)]

# Layout of the lists
# Each entry of FIX_RESIZES and FIX_MOVES names a cell and its lower left corner in um on the
# first route that the entry was written for. The flow is not bit-exact from one machine to
# another: a placement that differs a little gives the repair buffers other names and places.
# An entry whose instance is missing or stands elsewhere is therefore not applied, so that no
# list changes a cell of another layout, and each entry's outcome is written to
# 8_fix_lists.rpt and to the log. The layout is then judged as it is, by sign-off.
set lists_report [open $report_dir/8_fix_lists.rpt w]
set resize_sides [dict create]
proc entry_applies {kind name x_um y_um {master {}}} {
  global block lists_report resize_sides
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set line [format "%s %s: not applied, no such instance in this layout" $kind $name]
    set applies 0
  } else {
    lassign [$inst getLocation] x y
    if {$x != [ord::microns_to_dbu $x_um] || $y != [ord::microns_to_dbu $y_um]} {
      set line [format "%s %s: not applied, at (%.3f %.3f) in this layout, listed at (%s %s)" $kind $name \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $x_um $y_um]
      set applies 0
    } elseif {$master ne {}} {
      lassign [resize_place $block $inst $master] new_x reason
      if {$new_x eq {}} {
        set line [format "%s %s: not applied, no room for %s at (%s %s) in this layout: %s" $kind $name \
          [$master getName] $x_um $y_um $reason]
        set applies 0
      } else {
        set line [format "%s %s: applied at (%s %s), as %s growing %s to (%.3f %s)" $kind $name $x_um $y_um \
          [$master getName] $reason [ord::dbu_to_microns $new_x] $y_um]
        dict set resize_sides $name $reason
        set applies 1
      }
    } else {
      set line [format "%s %s: applied at (%s %s)" $kind $name $x_um $y_um]
      set applies 1
    }
  }
  puts $lists_report $line
  flush $lists_report
  puts "route fix: $line"
  return $applies
}

# Resizes
# Each line of FIX_RESIZES is an instance, its lower left corner in um as the first route left
# it, and the master it takes, of the same height. A wider master grows east into free sites
# or, where another cell stands east, west (flow/route_fix_place.tcl). A cell found elsewhere,
# or with no room on either side, is not resized (see Layout of the lists), and the entry's
# line in 8_fix_lists.rpt names the cells in the way. An unknown master stops the stage.
set resizes {}
if {[info exists ::env(FIX_RESIZES)]} {
  set handle [open $::env(FIX_RESIZES)]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      error "unread line in $::env(FIX_RESIZES): $line"
    }
    if {[[ord::get_db] findMaster [lindex $line 3]] == "NULL"} {
      error "resize: no master [lindex $line 3]"
    }
    if {[entry_applies resize {*}[lrange $line 0 2] [[ord::get_db] findMaster [lindex $line 3]]]} {
      lappend resizes $line
    }
  }
  close $handle
}

if {[llength $markers] == 0 && [llength $resizes] == 0} {
  puts $lists_report "moves: not read, since no marker and no applied resize leaves a net to route"
  close $lists_report
  puts "route fix: no markers and no resize applied, the database is unchanged"
  write_db $::env(OUTPUT_DB)
  exit
}

# Nets to route again
proc signal_net {net} {
  return [expr {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
set touched [dict create]
foreach marker $markers {
  foreach name [dict get $marker nets] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "marker net $name is not in the database"
    }
    if {[signal_net $net]} {
      dict set touched $name 1
    }
  }
}

# Cell moves
# Each line of FIX_MOVES is an instance, its lower left corner in um as the first route left
# it, and the sites to move it, east when positive. A cell found elsewhere is not moved (see
# Layout of the lists), and a target that overlaps another cell or leaves its row stops the
# stage.
set handle [open $::env(FIX_MOVES)]
set move_lines [split [read $handle] "\n"]
close $handle
set moved 0
foreach line $move_lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]] ||
      ![string is integer [lindex $line 3]]} {
    error "unread line in $::env(FIX_MOVES): $line"
  }
  lassign $line name x_um y_um sites
  if {![entry_applies move $name $x_um $y_um]} {
    continue
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set row_found NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x} {
      set row_found $row
    }
  }
  if {$row_found == "NULL"} {
    error "move: $name is on no row"
  }
  set site_width [[$row_found getSite] getWidth]
  set box [$inst getBBox]
  set new_x [expr {$x + $sites * $site_width}]
  set new_x_max [expr {[$box xMax] + $sites * $site_width}]
  if {$sites == 0 || $new_x < [[$row_found getBBox] xMin] || $new_x_max > [[$row_found getBBox] xMax]} {
    error "move: $name by $sites sites leaves its row"
  }
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
        [$other_box xMin] < $new_x_max && [$other_box xMax] > $new_x} {
      error "move: $name by $sites sites overlaps [$other getName]"
    }
  }
  $inst setLocation $new_x $y
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[signal_net $net]} {
      dict set touched [$net getName] 1
    }
  }
  puts [format "move: %s (%s) by %d sites to (%.3f %.3f)" $name [[$inst getMaster] getName] $sites \
    [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $y]]
}

foreach line $resizes {
  lassign $line name x_um y_um master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst == "NULL" || $master == "NULL"} {
    error "resize: no instance $name or no master $master_name"
  }
  lassign [$inst getLocation] x y
  if {$x != [ord::microns_to_dbu $x_um] || $y != [ord::microns_to_dbu $y_um]} {
    error [format "resize: %s is at (%.3f %.3f), not at (%s %s)" $name [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] $x_um $y_um]
  }
  set old_master [[$inst getMaster] getName]
  if {[$master getHeight] != [[$inst getMaster] getHeight]} {
    error "resize: $master_name is not as high as $old_master"
  }
  # The place is found again after the moves, which must have left it as the list's reading found it.
  lassign [resize_place $block $inst $master] new_x side
  if {$new_x eq {} || $side ne [dict get $resize_sides $name]} {
    error "resize: $name as $master_name has no room after the moves: $side"
  }
  $inst swapMaster $master
  $inst setLocation $new_x $y
  if {[[$inst getMaster] getName] ne $master_name} {
    error "resize: $name did not take $master_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[signal_net $net]} {
      dict set touched [$net getName] 1
    }
  }
  puts [format "resize: %s from %s to %s, growing %s, at (%.3f %.3f)" $name $old_master $master_name $side \
    [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $y]]
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getWire] == "NULL" || [dict exists $touched [$net getName]] ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] > $margin_pins} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  set near 0
  while {!$near && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      foreach marker $markers {
        lassign [dict get $marker box] x0 y0 x1 y1
        if {[$shape xMax] >= $x0 - $margin && [$shape xMin] <= $x1 + $margin &&
            [$shape yMax] >= $y0 - $margin && [$shape yMin] <= $y1 + $margin} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
  }
  if {$near} {
    dict set touched [$net getName] 1
  }
}
# Nets that an earlier round's rule check marked (flow/route_fix.sh), one name to a line
set extra_nets {}
if {[info exists ::env(FIX_EXTRA_NETS)] && [file exists $::env(FIX_EXTRA_NETS)]} {
  set handle [open $::env(FIX_EXTRA_NETS)]
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net == "NULL" || ![signal_net $net]} {
      error "extra net $name is not a signal net of the database"
    }
    dict set touched $name 1
    lappend extra_nets $name
  }
  close $handle
}
puts "route fix: extra nets of earlier rounds: $extra_nets"

# Rounds and the rule check
# The router does not weigh every rule against held wires: in run signoff-10 a rerouted wire
# broke the M4 corner spacing to a held one, with no marker of the router. So after the route
# the database is written to OUTPUT_DB, and the router's rule check (drt::check_drc) reads it
# in a session of its own (flow/route_fix_check.tcl), over the touched nets' extent and
# FIX_CHECK_HALO um around it, in gcells of FIX_CHECK_GCELL um, with FIX_THREADS threads.
# (In the session that routed, the check missed that corner spacing.) If it marks anything,
# the nets of its markers are added to FIX_EXTRA_NETS, OUTPUT_DB is deleted and the script
# exits with status 3, and flow/route_fix.sh starts the next round from the first route's
# database again. A second detailed_route in one session stopped with DRT-0218 on a net whose
# guides had been put back.
set round [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
set check_halo [ord::microns_to_dbu [expr {[info exists ::env(FIX_CHECK_HALO)] ? $::env(FIX_CHECK_HALO) : 2.0}]]
set check_gcell [expr {[info exists ::env(FIX_CHECK_GCELL)] ? $::env(FIX_CHECK_GCELL) : 2.0}]
set check_threads [expr {[info exists ::env(FIX_THREADS)] ? $::env(FIX_THREADS) : 8}]

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0} {
    error "net $name has no global-route guides"
  }
  odb::dbWire_destroy [$net getWire]
}
puts "route fix round $round: [llength $markers] markers, wires of [dict size $touched] nets removed: [dict keys $touched]"

# Held nets
# The detailed router routes every net that has guides once more, and it drops the wire of a
# special net. So every other net is held as a special net with its wires copied as fixed
# shapes, its own wire detached and no guides, and it gets its wire and guides back after the
# route.
set held {}
set held_guides {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
      } else {
        # Direction 1 is horizontal and 2 vertical, so that the router takes the shape's
        # own width and ends.
        set direction [expr {[$shape xMax] - [$shape xMin] >= [$shape yMax] - [$shape yMin] ? 1 : 2}]
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] COREWIRE $direction
      }
      incr held_shapes
    }
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend held_guides [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  lappend held $net $swire $wire
}
puts "route fix: [expr {[llength $held] / 3}] nets held with $held_shapes shapes"

# Pin access
# With the old access points kept, the router's write-back can stop with DRT-0300 (preferred
# access point not found), so the catalog is cleared and the router finds the access of every
# pin again. No shape changes with it.
set masters [dict create]
set last_index 0
foreach inst [$block getInsts] {
  set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
  $inst setPinAccessIdx -1
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index <= $last_index} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $report_dir/8_fix_drc_$round.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
foreach {net swire wire} $held {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
  if {[$net getWire] ne $wire || [llength [$net getSWires]] > 0} {
    error "held net [$net getName] did not get its wire back"
  }
}
set box [odb::Rect]
foreach entry $held_guides {
  lassign $entry net layer via_layer x0 y0 x1 y1 congested jumper term
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $term
}
set left 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set left [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts "route fix round $round: $left router markers after the repair"
if {$left > 0} {
  error "the repair left $left markers ($drc_report)"
}
set unrouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "repaired nets without wires: $unrouted"
}

# The check's box: every wire shape of the touched nets, and the halo
set x0 {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] == "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {$x0 eq {}} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$shape xMin])}]
        set y0 [expr {min($y0, [$shape yMin])}]
        set x1 [expr {max($x1, [$shape xMax])}]
        set y1 [expr {max($y1, [$shape yMax])}]
      }
    }
  }
}
if {$x0 eq {}} {
  error "the touched nets have no wire shapes to check"
}
set die [$block getDieArea]
set check_box [list [expr {max([$die xMin], $x0 - $check_halo)}] [expr {max([$die yMin], $y0 - $check_halo)}] \
  [expr {min([$die xMax], $x1 + $check_halo)}] [expr {min([$die yMax], $y1 + $check_halo)}]]
set check_report $report_dir/8_fix_check_$round.rpt
set check_log $report_dir/8_fix_check_$round.log
check_placement -verbose
check_antennas -report_file $report_dir/8_fix_antennas.rpt
write_db $::env(OUTPUT_DB)
if {[catch {exec env CHECK_DB=$::env(OUTPUT_DB) CHECK_BOX=$check_box CHECK_REPORT=$check_report \
    CHECK_GCELL=$check_gcell [info nameofexecutable] -threads $check_threads -no_init -exit \
    $flow_dir/route_fix_check.tcl >& $check_log} message]} {
  error "the rule check of round $round failed ($check_log): $message"
}
set handle [open $check_log]
set log [read $handle]
close $handle
if {![regexp -line {^route fix check: markers (\d+)$} $log -> kept]} {
  error "the rule check of round $round left no marker count in $check_log"
}
set found [read_markers $check_report]
if {[llength $found] != $kept} {
  error "the rule check of round $round reports [llength $found] markers and keeps $kept"
}
puts [format "route fix round %d: %d markers of the rule check in (%.3f %.3f) - (%.3f %.3f)" $round [llength $found] \
  {*}[lmap value $check_box {ord::dbu_to_microns $value}]]
if {[llength $found] > 0} {
  set added {}
  foreach marker $found {
    foreach name [dict get $marker nets] {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        error "marker net $name is not in the database"
      }
      if {[signal_net $net] && ![dict exists $touched $name] && $name ni $added} {
        lappend added $name
      }
    }
  }
  if {[llength $added] == 0 || ![info exists ::env(FIX_EXTRA_NETS)]} {
    error "the rule check's markers name no further signal net to route again ($check_report)"
  }
  file delete $::env(OUTPUT_DB)
  set handle [open $::env(FIX_EXTRA_NETS) a]
  foreach name $added {
    puts $handle $name
  }
  close $handle
  puts "route fix round $round: nets for the next round: $added"
  exit 3
}
