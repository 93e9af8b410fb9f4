# Macro clocks advanced on the flops, reg_clk matched to clk, then timing repair against
# the built trees at the slow and fast corners

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/padding.tcl
read_db $::env(INPUT_DB)
read_sdc_strict $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
scale_layer_capacitance $wire_cap_scale
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
pad_marked_cells $block $pin_dense_sites
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Root delays
# Delay buffers go in at the root of the macro branch, or of the flop tree where the
# latest macro is not far enough ahead, until the latest macro leads the flops by just
# over the least advance. Then they go in front of the gates of macros that are further
# ahead than the most. reg_clk gets them at its root until its mean insertion is within
# register_match_ps of clk's at the slow corner.
if {[macro_advance_gap] > 0} {
  match_root_delay clk_macro macro_advance_gap 5.0
} else {
  match_root_delay clk_root macro_advance_shortfall 5.0
}
trim_macro_advance $macro_advance_max_ps
match_root_delay reg_clk register_gap $register_match_ps
detailed_placement

# Constraints on the built tree
# The SDC is read again with clock_tree_built set, so the port budgets count from the
# tree's mean arrival, and then timing is repaired.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
# The dm_in ports get their extra hold margin as an earlier minimum arrival.
set_input_delay -min [expr {-$dm_in_hold_margin}] {*}[at_mean_arrival clk] [get_ports dm_in*]
estimate_parasitics -placement
report_clocks_summary $report_dir/6_clocks.rpt
repair_design_every_net -slew_margin $slew_margin -cap_margin $cap_margin \
  -max_wire_length $max_wire_length
repair_timing_func $setup_margin $hold_margin 20
repair_timing_bist -setup -setup_margin $setup_margin -hold -hold_margin $hold_margin \
  -max_buffer_percent 5
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_constraints
check_macros $block
check_supplies $block
write_db $::env(OUTPUT_DB)

# Reports
estimate_parasitics -placement
report_clocks_summary $report_dir/6_clocks_repaired.rpt
report_worst_slack -max -digits 1 > $report_dir/6_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/6_slack.rpt
report_tns -digits 1 >> $report_dir/6_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report_dir/6_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $report_dir/6_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_electrical.rpt
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/6_cts.png
