# Registers held in place through global placement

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
