# Rule check of the route fix (flow/route_fix.tcl), in a session of its own
#
# The router's rule check (drt::check_drc) reads CHECK_DB over CHECK_BOX (in database units)
# and writes its markers to CHECK_REPORT. In the session that routed with held wires, the
# check missed the M4 corner spacing between a rerouted wire and a held one that a fresh
# session of the same database marks, so the route fix calls this script on its written
# database. The block is read in gcells of CHECK_GCELL um: on the global route's gcells of
# 0.57 um the check marked the ends of untouched M2 wires at gcell edges, which no other
# check reports. Nothing is written back to the database.

foreach name {CHECK_DB CHECK_BOX CHECK_REPORT CHECK_GCELL} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid == "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
set die [$block getDieArea]
set step [ord::microns_to_dbu $::env(CHECK_GCELL)]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
file delete -force $::env(CHECK_REPORT)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT) -marker_name route_fix_check
set category [$block findMarkerCategory route_fix_check]
if {$category == "NULL" || ![file exists $::env(CHECK_REPORT)]} {
  error "the rule check wrote no marker category or no report"
}
puts "route fix check: markers [$category getMarkerCount]"
