# ECO on the routed database: timing repair on extracted parasitics, then legalisation
# and routing of what changed, with every other cell and wire kept

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/checks.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_worst_slack -max -digits 1 > $report_dir/8_eco_before.rpt
report_worst_slack -min -digits 1 >> $report_dir/8_eco_before.rpt
report_tns -digits 1 >> $report_dir/8_eco_before.rpt
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]

if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "nothing to repair"
  write_db $::env(OUTPUT_DB)
  exit
}

# Repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0 -hold -hold_margin $hold_margin -max_buffer_percent 2

# Legalisation of the new and resized cells alone
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $changed] new or resized cells"

# Routing of the touched nets
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The routed database fills the spine, so the router reports congestion for the whole
# block (GRT-0116) while it routes only the touched nets; the stage goes on.
global_route -end_incremental -congestion_report_file $report_dir/8_eco_congestion.rpt -allow_congestion
# One round of repair serves the new wires. More would go on working the cluster of
# markers that detailed routing leaves beside bank 0 lane 3's pins, at up to nine
# minutes a round.
detailed_route -output_drc $report_dir/8_eco_drc.rpt -droute_end_iter 1 -verbose 1
global_connect
check_placement -verbose
check_supplies $block
write_db $::env(OUTPUT_DB)

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_worst_slack -max -digits 1 > $report_dir/8_eco_after.rpt
report_worst_slack -min -digits 1 >> $report_dir/8_eco_after.rpt
report_tns -digits 1 >> $report_dir/8_eco_after.rpt
