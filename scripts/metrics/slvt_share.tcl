# Share of SLVT standard cells in the final layout

source [file dirname [info script]]/common.tcl
set block [open_database]

# Requirements, Targets: SLVT at most 32% of cells. Cells are counted by instance, so a
# large SLVT driver weighs as much as a small one; the share of area is printed beside it.
# Taps, fill and decap are no logic and are left out, and so are the macros.
set slvt_limit 32.0

set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    fail "[$inst getName] is a [$master getName], of no known threshold flavour"
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / 1e6}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0} {
  stop "no standard cells in the database"
}
puts [format "%-6s %8s %8s %10s %8s" flavour cells share area_um2 share]
foreach flavour {R L SL} {
  puts [format "%-6s %8d %7.2f%% %10.1f %7.2f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour] \
    [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT share %.2f%% of %d standard cells" $share $total]
if {$share > $slvt_limit} {
  fail [format "SLVT share %.2f%% is over %.0f%%" $share $slvt_limit]
}

finish slvt_share
