# Register groups held in place through global placement

# Each half of the allocator's busy bitmap feeds its own search tree and the busy
# multiplexers of its side's two metadata banks (half 0: banks 0 and 1 in the north
# stack, half 1: banks 2 and 3 in the south stack), whose pins face the east zone.
# Left to the global placer, both halves settled at the top of the spine under data
# bank 1 lane 3 and the north metadata stack, where the channel of that bank's lanes
# 2 and 3 and the stack's nets also turn, and the router left its last markers there
# (route-4 to route-6). The corners of the east zone beyond the metadata stacks held
# almost no cells.
#
# The busy flops of each half are laid out in its side's corner, one column for each
# search group of 32 slots, and held there through global placement, which then draws
# the search trees and the busy multiplexers after them. Region fences would be the
# usual tool, but the global placer gave each fence a negative target density and
# diverged (GPL-0302, GPL-0305).
proc busy_half_of {name} {
  if {[regexp {^u_alloc\.busy\[(\d+)\]} [string map {\\ ""} $name] -> bit]} {
    return [list [expr {$bit / 512}] [expr {$bit % 512}]]
  }
  return {}
}

proc anchor_busy_bitmap {block roles channel margin} {
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set stack_edge [[[macro_of $roles meta 0] getBBox] xMax]
  set x0 [expr {$stack_edge + [ord::microns_to_dbu $channel]}]
  set x1 [expr {[$core xMax] - [ord::microns_to_dbu $margin]}]
  set boxes [list \
    [list $x0 [expr {[[[macro_of $roles meta 0] getBBox] yMin] + [ord::microns_to_dbu $margin]}] \
      $x1 [expr {[$core yMax] - [ord::microns_to_dbu $margin]}]] \
    [list $x0 [expr {[$core yMin] + [ord::microns_to_dbu $margin]}] \
      $x1 [expr {[[[macro_of $roles meta 2] getBBox] yMax] - [ord::microns_to_dbu $margin]}]]]

  # Flops by half and slot
  set flops [dict create]
  foreach inst [$block getInsts] {
    set key [busy_half_of [$inst getName]]
    if {$key != ""} {
      dict set flops $key $inst
    }
  }

  # Rows by their lower edge
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] $row
  }
  set row_ys [lsort -integer [dict keys $rows]]

  set anchored {}
  foreach half {0 1} box $boxes {
    lassign $box bx0 by0 bx1 by1
    set slots [lsort -integer [lmap key [dict keys $flops] {
      if {[lindex $key 0] != $half} continue
      lindex $key 1
    }]]
    if {[llength $slots] == 0} {
      error "no busy flops of half $half"
    }
    set groups [expr {([lindex $slots end] / 32) + 1}]
    set column_pitch [expr {($bx1 - $bx0) / $groups}]
    set usable [lmap y $row_ys {
      if {$y < $by0 || $y > $by1 - 270} continue
      set y
    }]
    set row_step [expr {double([llength $usable]) / 32}]
    foreach slot $slots {
      set inst [dict get $flops [list $half $slot]]
      set column [expr {$slot / 32}]
      set x [expr {$bx0 + $column * $column_pitch}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      set y [lindex $usable [expr {int(($slot % 32) * $row_step)}]]
      set row ""
      foreach candidate [dict get $rows $y] {
        set rbox [$candidate getBBox]
        if {[$rbox xMin] <= $x && [$rbox xMax] >= $x + [[$inst getMaster] getWidth]} {
          set row $candidate
        }
      }
      if {$row == ""} {
        error "no row under [$inst getName] at [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend anchored $inst
    }
    puts [format "Busy half %d: %d flops in %d columns, x %.2f to %.2f um, y %.2f to %.2f um" $half \
      [llength $slots] $groups [ord::dbu_to_microns $bx0] [ord::dbu_to_microns $bx1] \
      [ord::dbu_to_microns $by0] [ord::dbu_to_microns $by1]]
  }
  return $anchored
}

# The host status output registers (two slots of 128 bits, which take turns at
# hs_data through a multiplexer) drove the west pins from x = 230 to 308 um, and the
# port buffers' slew reached 511 ps at SS (signoff-4). They are laid out beside the
# pins, each bit's pair in the rows nearest its pin, so that the long wire is the
# register-to-register load from the status FIFO.
proc anchor_status_slots {block offset pitch} {
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_status\.slot_data\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index]} {
      dict set flops $index $inst
    }
  }
  if {[dict size $flops] != 256} {
    error "found [dict size $flops] of the 256 status slot flops"
  }

  # Bits in the order of their pins
  set pins {}
  for {set bit 0} {$bit < 128} {incr bit} {
    set box [[lindex [[$block findBTerm "hs_data\[$bit\]"] getBPins] 0] getBBox]
    lappend pins [list $bit [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set pins [lsort -integer -index 1 $pins]
  set centre [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2}]

  # West rows around the pins, two bits to a row
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin]} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre)}] [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 1 [lrange [lsort -integer -index 0 $rows] 0 63]]

  set anchored {}
  set x0 [expr {[$core xMin] + ([ord::microns_to_dbu $offset] / $site_width) * $site_width}]
  set step [expr {([ord::microns_to_dbu $pitch] / $site_width) * $site_width}]
  set position 0
  foreach pin $pins {
    set bit [lindex $pin 0]
    lassign [lindex $rows [expr {$position / 2}]] distance y row
    foreach slot {0 1} {
      set inst [dict get $flops [expr {$slot * 128 + $bit}]]
      set x [expr {$x0 + ((($position % 2) * 2) + $slot) * $step}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend anchored $inst
    }
    incr position
  }
  puts [format "Status slots: 256 flops in 64 rows, x from %.2f um, y %.2f to %.2f um" \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns [lindex $rows 0 1]] [ord::dbu_to_microns [lindex $rows end 1]]]
  return $anchored
}
