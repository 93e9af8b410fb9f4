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

# The router stops after ten rounds of repair. On this floorplan the later rounds work
# on one cluster at x = 144 um, y = 88 um, beside bank 0 lane 3's pins, with about 1.5
# cores busy: round 11 took 9 minutes and removed a fifth of the 997 markers left. What
# remains goes to sign-off's DRC and is listed there.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/8_route_drc.rpt -output_maze $report_dir/8_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 10 -verbose 1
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
