# Detailed routing on M2 to M7

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
if {![grt::have_routes]} {
  error "the database has no global routes"
}

# Rounds of repair by stage: the first route only feeds the ECO repair its
# extracted parasitics, and its wires are all removed after it, so it stops once the
# wires have their lengths (route-4: 42,792 markers after the first round, 244 after
# the sixth, 65 of the 75 minutes in the first five). The second route after the repair
# is the layout that is signed off and gets more rounds. On the 50% outline the later
# rounds worked on one cluster at x = 144 um, y = 88 um, beside bank 0 lane 3's pins,
# with about 1.5 cores busy; on the 52% outline (route-4) the markers after the sixth
# round sat in the slot allocator's bitmaps at x = 270 to 300 um, y = 110 to 130 um.
# What remains goes to sign-off's DRC and routing checks and is listed there.
# The stage 'single' is one route taken straight to the threshold-voltage swaps, without
# the repair and second route, where those don't fit into the time at hand. The router
# counts passes from 0, so an end of 10 gives eleven (route-5: 84 markers after the
# eleventh, in 130 minutes, the last two 28 and 23 minutes on one cluster). The router stops
# at the first pass with no marker. In signoff-9 the eleventh pass of 'single' still left two
# markers (34 after the eighth, a stubborn-tiles pass, then 2, 2, 2), so it may run to 21.
set droute_rounds {route 6 reroute 12 single 20}
set stage $::env(ROUTE_STAGE)
if {![dict exists $droute_rounds $stage]} {
  error "no detailed-route rounds are set for stage '$stage'"
}
set rounds [dict get $droute_rounds $stage]
puts "detailed route, stage $stage: $rounds rounds"
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/8_route_drc.rpt -output_maze $report_dir/8_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $rounds -verbose 1
check_antennas -report_file $report_dir/8_antennas.rpt

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted nets have no wires"
}
write_db $::env(OUTPUT_DB)
