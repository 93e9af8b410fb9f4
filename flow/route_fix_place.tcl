# Place of a resized cell on the routed database (flow/route_fix.tcl)
# A wider master keeps the cell's lower left corner and grows east where the sites east of it
# are free; where another cell stands there, it keeps the cell's right edge and grows west.
# The result is {x side}, the new lower left corner in database units and east or west, or
# {{} reason} where neither side has room in the cell's row.
proc resize_place {block inst master} {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set width [$master getWidth]
  set row_box {}
  foreach row [$block getRows] {
    set candidate [$row getBBox]
    if {[$candidate yMin] == $y && [$candidate xMin] <= $x && [$candidate xMax] >= [$box xMax]} {
      set row_box $candidate
    }
  }
  if {$row_box eq {}} {
    return [list {} "the cell is on no row"]
  }
  set reasons {}
  foreach {new_x side} [list $x east [expr {[$box xMax] - $width}] west] {
    set new_x_max [expr {$new_x + $width}]
    if {$new_x < [$row_box xMin] || $new_x_max > [$row_box xMax]} {
      lappend reasons "$side leaves the row"
      continue
    }
    set blocking {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
          [$other_box xMin] < $new_x_max && [$other_box xMax] > $new_x} {
        lappend blocking [$other getName]
      }
    }
    if {[llength $blocking] == 0} {
      return [list $new_x $side]
    }
    lappend reasons "$side overlaps [join $blocking {, }]"
  }
  return [list {} [join $reasons "; "]]
}
