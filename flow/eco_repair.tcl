# ECO repair on the routed database, ahead of a second detailed route
# Timing and electrical repair on the routed block's extracted parasitics, read from a
# SPEF that a session of its own wrote: extract_parasitics drops the router's patch
# shapes from the database that it reads, and a database written after it lost 166,694
# patches, which sign-off's DRC then read as 41,153 V1 end-cap and 5,427 M2 and M3
# corner markers (eco-3, signoff-2).
#
# The detailed router keeps no wires of a routed database: with the guides of every net
# it routed every net again on top of its old wires (eco-1), and without the guides of
# the untouched nets it did not load their wires (eco-2). So every signal wire is
# removed here, the global router guides every net again, and the next stage routes the
# whole block, as route-2 did.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/padding.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
scale_layer_capacitance $wire_cap_scale
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
pad_marked_cells $block $pin_dense_sites
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
rename_nets_named_like_cells $block
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_FILE)
}

proc slacks {what} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "%s: setup %.1f ps, hold %.1f ps" $what [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
slacks "before the repair, func"
report_tns -digits 1 > $report_dir/8_1_before.rpt
report_worst_slack -max -digits 1 >> $report_dir/8_1_before.rpt
report_worst_slack -min -digits 1 >> $report_dir/8_1_before.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/8_1_electrical_before.rpt

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Slew and capacitance
# In signoff-2 1,834 pins on 263 nets of fanout 40 to 125, behind placement's repair
# buffers, were over the 320 ps slew limit at SS once extracted, while the placement and
# global-route estimates read them under it. Here the repair reads the extracted values.
repair_design_every_net -slew_margin $slew_margin -cap_margin $cap_margin \
  -max_wire_length $max_wire_length

# Setup and hold, functional then BIST
# The hold margin covers the clock arrivals that the second detailed route moves.
# signoff-2 missed hold by 5.2 ps at FF on 21 paths from dm_in through one port buffer
# to the north data mover flops, whose clock is 40 ps after the mean arrival.
repair_timing -setup -setup_margin 0 -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
repair_timing_bist -setup -setup_margin 0 -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
slacks "after the repair, func"

# Reset removal in shift mode
repair_reset_removal_shift $eco_hold_margin $report_dir/8_1_shift_resets.rpt 0
slacks "after the shift repair, func"

# Legalisation of the new and resized cells alone
set changed 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# The legalization window of the global-route stage (flow/groute.tcl gives its reason).
detailed_placement -max_displacement 54
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "ECO repair: $changed new or resized cells"

# Every signal wire goes, and the global router guides every net again with the global
# route stage's layer adjustments.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "ECO repair: wires of $removed nets removed"
foreach {layer adjustment} {M2 0.1 M3 0.2 M4 0.05 M5 0.1 M6 0.0 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $report_dir/8_1_congestion.rpt
file delete -force $congestion_report
tee -variable route_log "global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion"
set total_overflow ""
foreach line [split $route_log "\n"] {
  regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total_overflow
}
if {$total_overflow eq ""} {
  # The incremental router prints no table; the report exists only with overflow.
  set total_overflow [expr {[file exists $congestion_report] ? "unknown, see the report" : 0}]
}
puts "ECO repair: global route overflow $total_overflow"
if {$total_overflow ne "0"} {
  error "global route after the repair overflows: $total_overflow"
}
if {![grt::have_routes]} {
  error "the global router left no guides"
}

global_connect
check_placement -verbose
check_macros $block
check_supplies $block
write_db $::env(OUTPUT_DB)
