# Deliberate bad input for the resize place test (scripts/flow_tests/route_fix_place.tcl):
# a resize place that grows east alone, as the route fix did before a cell east of the
# resized one could stop it, must fail the test's west case.
proc resize_place {block inst master} {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set new_x_max [expr {$x + [$master getWidth]}]
  set blocking {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
        [$other_box xMin] < $new_x_max && [$other_box xMax] > $x} {
      lappend blocking [$other getName]
    }
  }
  if {[llength $blocking] == 0} {
    return [list $x east]
  }
  return [list {} "east overlaps [join $blocking {, }]"]
}
