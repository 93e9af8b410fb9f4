# Test of the route fix's resize place (flow/route_fix_place.tcl) on a placed database
# In DATABASE the test finds three cells of one row's height that a wider master
# (RESIZE_MASTER) would fit in three ways: with free sites east of the cell, with a cell or
# the row's end east of it but free sites west, and with no room on either side. For each it
# works out the expected place from the row's cells in x order and compares it with what
# PLACE_SCRIPT (flow/route_fix_place.tcl unless given) returns. A case that the database
# does not hold, or any difference, fails the test.
source [expr {[info exists ::env(PLACE_SCRIPT)] ? $::env(PLACE_SCRIPT) : "flow/route_fix_place.tcl"}]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set master_name [expr {[info exists ::env(RESIZE_MASTER)] ? $::env(RESIZE_MASTER) : "BUFx12f_ASAP7_75t_L"}]
set master [[ord::get_db] findMaster $master_name]
if {$master == "NULL"} {
  error "no master $master_name"
}
set width [$master getWidth]
set height [$master getHeight]

# Rows by their lower edge, and each row's cells as x intervals
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
    dict lappend spans $y [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
dict for {y list} $spans {
  dict set spans $y [lsort -integer -index 0 $list]
}

set found [dict create]
dict for {y list} $spans {
  if {![dict exists $rows $y]} {
    continue
  }
  set count [llength $list]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $list $i] x0 x1 name
    set inst [$block findInst $name]
    if {[[$inst getMaster] getHeight] != $height || $x1 - $x0 >= $width || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set row_span {}
    foreach candidate [dict get $rows $y] {
      if {[lindex $candidate 0] <= $x0 && [lindex $candidate 1] >= $x1} {
        set row_span $candidate
      }
    }
    if {$row_span eq {}} {
      continue
    }
    set east_end [lindex $row_span 1]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[lindex $list $j 1] > $x1} {
        set east_end [expr {min($east_end, [lindex $list $j 0])}]
        break
      }
    }
    set west_end [lindex $row_span 0]
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      set west_end [expr {max($west_end, [lindex $list $j 1])}]
      if {[lindex $list $j 0] < $x0 - $width} {
        break
      }
    }
    if {$east_end - $x0 >= $width} {
      set kind east
      set expected [list $x0 east]
    } elseif {$x1 - $west_end >= $width} {
      set kind west
      set expected [list [expr {$x1 - $width}] west]
    } else {
      set kind none
      set expected {}
    }
    if {![dict exists $found $kind]} {
      dict set found $kind [list $name $expected]
    }
  }
  if {[dict size $found] == 3} {
    break
  }
}

set failures 0
foreach kind {east west none} {
  if {![dict exists $found $kind]} {
    puts "FAIL $kind: no cell of this case in $::env(DATABASE)"
    incr failures
    continue
  }
  lassign [dict get $found $kind] name expected
  lassign [resize_place $block [$block findInst $name] $master] new_x reason
  set result [expr {$new_x eq {} ? {} : [list $new_x $reason]}]
  if {$result ne $expected} {
    puts "FAIL $kind: $name as $master_name, expected {$expected}, got {$new_x} ($reason)"
    incr failures
  } elseif {$kind eq "none" && ![regexp {east .*; west } $reason]} {
    puts "FAIL $kind: $name as $master_name, the reason names neither side: $reason"
    incr failures
  } else {
    puts "PASS $kind: $name as $master_name at {$expected} $reason"
  }
}
if {$failures > 0} {
  error "$failures of 3 resize place cases failed"
}
