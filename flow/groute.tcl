# Global routing, repair on its parasitics, antenna repair

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/padding.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
# The dm_in ports get their extra hold margin as an earlier minimum arrival.
set_input_delay -min [expr {-$dm_in_hold_margin}] {*}[at_mean_arrival clk] [get_ports dm_in*]

# Settings of this stage
# Hold margin of the other data inputs. Every port budget counts from the register
# nearest the mean clock arrival. The flow's sessions load all three corners and pick
# that register over all of them; sign-off's fast-corner session picks its own, which
# in signoff-7 sat about 10 ps earlier in the tree (u_data.g_bank[3].g_lane[2].u_collar.fail,
# 288.0 ps against about 297.7 ps). Seven paths from input ports that the flow timed at
# +4.8 to +7 ps then missed hold by up to 5.0 ps. The data inputs therefore arrive
# input_hold_margin earlier in this stage's hold repair, as dm_in does. The clocks, the
# resets, scan_en, test_mode and mbist_mode are left as the SDC has them.
set input_hold_margin 15
# Slew margin of the electrical repairs on global-route parasitics.
set groute_slew_margin 20
# Decoupling fill goes into 10 um tiles whose cells cover at most a tenth of the rows
# and bring at most 2 signal pins per um2 (the pin-dense limit of placement is 16). On
# release-1.0's global route 169 of the 555 tiles with rows were so, with 12,330 um2
# free, nearly all of it in 145 tiles that held under 5% of cells.
set decap_tile 10.0
set decap_density_max 0.10
set decap_pin_density_max 2.0
# Legalization window. The repairs below buffer long wires at points along their routes,
# and some of those points lie over the data mover band, where two macros and the hard
# blockage between them leave 53.4 um without rows (x 149.2 to 202.6 um, over both
# tiers). A buffer there lies up to 26.7 um from the nearest row, and the placer's
# default window of 500 sites (27.0 um) leaves no room once the channel sites beside the
# band are taken. The window is twice that half-span, in microns, both ways.
set legalize_window 54
proc legalize {report_dir tag} {
  global legalize_window
  detailed_placement -max_displacement $legalize_window \
    -report_file_name $report_dir/7_legalize_$tag.json
}
set core_inputs {}
set register_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {[string match dm_in* $name] || $name in {clk reg_clk rst_n reg_rst_n scan_en test_mode mbist_mode}} {
    continue
  }
  if {[string match axi_* $name]} {
    lappend register_inputs $port
  } else {
    lappend core_inputs $port
  }
}
set_input_delay -min [expr {-$input_hold_margin}] {*}[at_mean_arrival clk] $core_inputs
set_input_delay -min [expr {-$input_hold_margin}] {*}[at_mean_arrival reg_clk] $register_inputs
puts "input hold margin $input_hold_margin ps on [llength $core_inputs] clk and [llength $register_inputs] reg_clk inputs"
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
scale_layer_capacitance $wire_cap_scale
set block [ord::get_db_block]
pad_marked_cells $block $pin_dense_sites
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_dont_use $dont_use_cells

# Global route
# Over the macro tiers only M6 runs east-west, and the traffic across the data mover
# band overflowed it with a quarter of every layer held back (2,031 edges at placement,
# 839 with M5 to M7 at 0.15 and 0.1 after ten rounds). With M6 at 0 and M2 and M4 at
# 0.15 and 0.1, fifty rounds left 21 edges over by one, all on M6 in the gcell column
# at x = 155 um over the north-west central macro. M2 and M4 give a little more of the
# spine to the east-west traffic, so that it can leave the tier, and M3 keeps its
# reserve for pin access. The clock nets lose the tree's double-spacing rule, which the
# router otherwise drops one net per ten rounds while it looks for room.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.1 M3 0.2 M4 0.05 M5 0.1 M6 0.0 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
set congestion_report $report_dir/7_congestion.rpt
file delete -force $congestion_report
tee -variable route_log "global_route -congestion_report_file $congestion_report -verbose -allow_congestion"

# Overflow from the router's final congestion table
# The router writes the edge report only when something overflows, so the total is read
# from the last Total row of its own table, and a run without that row stops here.
set total_overflow ""
foreach line [split $route_log "\n"] {
  regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total_overflow
}
if {$total_overflow eq ""} {
  error "no final congestion table in the global route log"
}

# Congestion in the data mover band
# The band crosses the spine north to south over the central macros and the gap, and
# its 592 bits share the gap with the spine's east-west traffic.
set roles [macro_roles]
lassign [dm_band $roles] band_x0 band_x1
set band_overflow 0
set edge_overflow 0
if {$total_overflow > 0} {
  if {![file exists $congestion_report]} {
    error "global route overflows on $total_overflow edges but wrote no edge report"
  }
  set report [open $congestion_report]
  set overflow 0
  while {[gets $report line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> overflow]} {
      continue
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      incr edge_overflow $overflow
      set xc [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
      if {$xc >= $band_x0 && $xc <= $band_x1} {
        incr band_overflow $overflow
      }
    }
  }
  close $report
}
set summary [open $report_dir/7_band.rpt w]
puts $summary [format "data mover band %.1f to %.1f um: overflow %d of %d" \
  [ord::dbu_to_microns $band_x0] [ord::dbu_to_microns $band_x1] $band_overflow $total_overflow]
close $summary
# The picture is a record only, so a renderer that can't draw the heat map is noted
# and the stage goes on.
if {[catch {save_image -resolution 0.5 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $report_dir/7_congestion.png} message]} {
  puts "congestion picture not written: $message"
}

# The stage stops on any overflow, since detailed routing must not start with it. With
# ALLOW_CONGESTION set it goes on, for study only.
if {$total_overflow > 0 && !([info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION))} {
  write_db $::env(OUTPUT_DB).congested
  error "global route left $total_overflow overflowing edges ($band_overflow in the data mover band)"
}
set allow -allow_congestion

# Repair on global-route parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_every_net -slew_margin $groute_slew_margin -cap_margin $cap_margin \
  -max_wire_length $max_wire_length
global_route -start_incremental
legalize $report_dir repair_design
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair_design.rpt {*}$allow

estimate_parasitics -global_routing
repair_timing_func $setup_margin $hold_margin 20
repair_timing_bist -setup -setup_margin $setup_margin -hold -hold_margin $hold_margin \
  -max_buffer_percent 5
repair_reset_removal_shift $reset_removal_margin $report_dir/7_shift_resets.rpt free
global_route -start_incremental
legalize $report_dir repair_timing
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair_timing.rpt {*}$allow

# Electrical repair after the timing repair
# The timing repair resizes and buffers after the electrical repair above (grt-9: 572
# instances resized, 96 of them up), and its larger loads are not repaired again. In
# signoff-7 the 59 slew misses were the loads of two placement buffers (BUFx10, 53 and
# 62 loads at the east and west core edges) whose nets already read 384 ps on grt-9's
# own global-route parasitics. The repair therefore runs once more on the final netlist.
estimate_parasitics -global_routing
repair_design_every_net -slew_margin $groute_slew_margin -cap_margin $cap_margin \
  -max_wire_length $max_wire_length
global_route -start_incremental
legalize $report_dir repair_final
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair_final.rpt {*}$allow

# Antennas
# The ASAP7 technology LEF carries no antenna rules, so this finds nothing there; it
# stays in the flow so that the check runs on every database.
repair_antennas
check_antennas -report_file $report_dir/7_antennas.rpt

# Decoupling fill
source [file dirname [info script]]/regions.tcl
source [file dirname [info script]]/decap.tcl

global_connect
check_placement -verbose
check_constraints
check_macros $block
check_supplies $block
write_db $::env(OUTPUT_DB)

# Reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/7_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/7_slack.rpt
report_tns -digits 1 >> $report_dir/7_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report_dir/7_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $report_dir/7_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_electrical.rpt
