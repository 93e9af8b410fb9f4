# Clock trees: scan enable tree; clk from a root at the spine centre, with the flops on
# one tree and the 22 macro clock gates on a branch of their own; reg_clk

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/padding.tcl
read_db $::env(INPUT_DB)
read_sdc_strict $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The platform's clock wire is 51 ohm/um; the trees run on M4 to M7, whose M5 has 19.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
pad_marked_cells $block $pin_dense_sites
set db [ord::get_db]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan enable tree
# The flow SDC leaves scan_en free, so the SE pins of every flop and clock gate, 12,642
# on the net behind the port buffer, need a tree before repair_design sees them.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable_net [[$port_buffer findITerm Y] getNet]
build_fanout_tree [$scan_enable_net getName] 12 60 BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
detailed_placement
estimate_parasitics -placement
repair_design_every_net

# Macro clock gates
# The RTL's ICGx1 takes over 200 ps to drive a macro clock pin (25 fF) at SS, with a
# 420 ps edge. Each gate becomes the same gate at four times the drive, set beside its
# macro's clock pin.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    if {[[$clock_pin getNet] getName] != "clk"} {
      error "[$inst getName] is clocked by [[$clock_pin getNet] getName], not by clk"
    }
    $clock_pin disconnect
    lappend gates $inst
  }
}
if {[llength $gates] != 22} {
  error "found [llength $gates] macro clock gates, not 22"
}
foreach gate $gates {
  $gate swapMaster [$db findMaster $macro_gate_cell]
  set macro_pin [macro_clock_iterm $gate]
  set macro_box [[$macro_pin getInst] getBBox]
  set pin_box [$macro_pin getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - [ord::microns_to_dbu 2.0] - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + [ord::microns_to_dbu 2.0]}]
  }
  $gate setLocation $x $pin_y
}

# Roots at the spine centre
# The clk pin is at the middle of the west edge, and one trunk from it feeds two roots
# side by side in the middle of the spine: clk_root for every flop and latch, and
# clk_macro for the 22 gates. The macro branch is shallow, so it can be delayed
# afterwards to put the macros the planned distance ahead of the flops.
set roles [macro_roles]
set spine_y0 [[[macro_of $roles data 2 0] getBBox] yMax]
set spine_y1 [[[macro_of $roles data 0 0] getBBox] yMin]
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {($spine_y0 + $spine_y1) / 2}]
set clock_net [$block findNet clk]

set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set root [odb::dbInst_create $block [$db findMaster $root_buffer] clk_root_buffer]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net

set macro_net [odb::dbNet_create $block clk_macro]
$macro_net setSigType CLOCK
foreach gate $gates {
  [$gate findITerm CLK] connect $macro_net
}
set macro_root [odb::dbInst_create $block [$db findMaster $macro_root_buffer] clk_macro_buffer]
$macro_root setLocation $root_x [expr {$root_y + [ord::microns_to_dbu 2.16]}]
$macro_root setPlacementStatus PLACED
[$macro_root findITerm A] connect $clock_net
[$macro_root findITerm Y] connect $macro_net
global_connect
detailed_placement
puts "clk roots at ([ord::dbu_to_microns $root_x], [ord::dbu_to_microns $root_y]) um"

# Trees
# The nets are named, so the trees start below the roots, and none is built behind a
# clock gate, each of which drives one macro pin.
clock_tree_synthesis -clk_nets {clk_root clk_macro reg_clk} -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

check_placement -verbose
write_db $::env(OUTPUT_DB)
