# Placement: scan flops, global placement, electrical repair, legalisation

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/padding.tcl
read_db $::env(INPUT_DB)
read_sdc_strict $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Scan flops
# scan_replace fails on ASAP7, so every DFFHQN/DFFLQN becomes its SDFH/SDFL twin
# here, with the same drive and flavour. Flops with an asynchronous reset (the
# reset synchronizers' first two stages) have no twin and stay. Until the chains
# are stitched each SI takes the flop's own QN, so no input floats.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQx4_} $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin: keep it out of synthesis"
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  if {$scan_master == "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
puts "Swapped $swapped flops to scan flops"

# Port buffers
# buffer_ports passes over inputs held by case analysis, so those get one by insert_buffer.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach name {scan_en test_mode mbist_mode} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name ${name}_buffer
  }
}
global_connect

# Data mover stations
# Each bit is traced from dm_in[i] to dm_out[i] and its cells are placed as a slice
# under the bit's pin column, north station in the upper rows of the spine and south
# station in the lower rows. Left to the global placer, the stations chase their
# pins over the macro backs and into the gaps, where it stalls. The slices are spread
# over dm_station_rows rows, so that each station fills about a third of its area.
proc trace_forward {net} {
  set cells {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      return $cells
    }
    if {[llength $loads] > 1} {
      error "data mover net [$net getName] fans out to [llength $loads] pins"
    }
    set inst [[lindex $loads 0] getInst]
    lappend cells $inst
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $cells
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "[$inst getName] ($master) sits on the data mover path"
    }
    set net [[$inst findITerm Y] getNet]
  }
}

source [file dirname [info script]]/macros.tcl
set roles [macro_roles]
lassign [dm_band $roles] band_x0 band_x1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bits {}
for {set i 0} {$i < 592} {incr i} {
  set north [trace_forward [[$block findBTerm "dm_in\[$i\]"] getNet]]
  set flop [lindex $north end]
  set south [trace_forward [[$flop findITerm QN] getNet]]
  set south [concat $south [trace_forward [[[lindex $south end] findITerm QN] getNet]]]
  set pin [lindex [[$block findBTerm "dm_in\[$i\]"] getBPins] 0]
  lappend bits [list [[$pin getBBox] xMin] $north $south]
}
set bits [lsort -integer -index 0 $bits]

set spine_y0 [[[macro_of $roles data 2 0] getBBox] yMax]
set spine_y1 [[[macro_of $roles data 0 0] getBBox] yMin]
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $band_x0 && [$box xMax] >= $band_x1 && [$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1} {
    lappend spine_rows [list [$box yMin] $row]
  }
}
set spine_rows [lsort -integer -index 0 $spine_rows]

# Station runs clear of the band's strap pairs
# A run of station cells under an M5 strap pair competes with the pair's via stacks
# down to every rail. With all five pairs of the band over runs, the routing estimate
# below overflowed on 887 edges, against 733 for the same placement under the former
# two pairs. A run that would reach under a pair starts 0.54 um east of it.
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] == "M5" && [$shape getDY] > [ord::microns_to_dbu 50] \
          && [$shape xMax] > $band_x0 && [$shape xMin] < $band_x1} {
        lappend straps [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set strap_clearance [ord::microns_to_dbu 0.54]

set slice_cells {}
foreach {station index row_order} [list north 1 [lreverse $spine_rows] south 2 $spine_rows] {
  set width 0
  foreach bit $bits {
    set bit_width $site_width
    foreach inst [lindex $bit $index] {
      incr bit_width [[$inst getMaster] getWidth]
    }
    set width [expr {max($width, $bit_width)}]
  }
  set columns [expr {int(ceil(592.0 / $dm_station_rows))}]
  set slice [expr {($band_x1 - $band_x0) / $columns / $site_width * $site_width}]
  if {$slice < $width} {
    error "station $station: slices of [ord::dbu_to_microns $slice] um can't hold [ord::dbu_to_microns $width] um of cells"
  }
  set depth [expr {int(ceil(592.0 / $columns))}]
  puts "Station $station: $columns slices of [ord::dbu_to_microns $slice] um, $depth rows, cells over [format %.0f [expr {100.0 * $width / $slice}]]% of each slice"
  set starts {}
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$band_x0 + $column * $slice}]
    foreach strap $straps {
      lassign $strap x0 x1
      if {$x < $x1 + $strap_clearance && $x + $width > $x0 - $strap_clearance} {
        set x [expr {$band_x0 + int(ceil(double($x1 + $strap_clearance - $band_x0) / $site_width)) * $site_width}]
      }
    }
    if {$x + $width > $band_x0 + ($column + 1) * $slice} {
      error "station $station: slice $column has no room for its cells beside the strap pairs"
    }
    lappend starts $x
  }
  for {set b 0} {$b < 592} {incr b} {
    set column [expr {$b / $depth}]
    lassign [lindex $row_order [expr {$b % $depth}]] y row
    set x [lindex $starts $column]
    foreach inst [lindex [lindex $bits $b] $index] {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend slice_cells $inst
      incr x [[$inst getMaster] getWidth]
    }
  }
}

# Status slot registers beside the hs_data pins (flow/anchors.tcl)
source [file dirname [info script]]/anchors.tcl
set anchored [anchor_status_slots $block $status_slot_offset $status_slot_pitch]

# Global placement
# The routability mode inflates cells by the global router's congestion rather than by
# the RUDY estimate. On the place-7 floorplan that spread the allocator cluster from six
# 10 um tiles over 16 signal pins per um2 to two (17.4 at most), with 8.8% of
# inflation against 4.2%, and placement took 31 minutes in place of 19. The target
# density is in the placement settings.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_placement -timing_driven -routability_driven -routability_use_grt -density $place_density \
  -overflow $place_overflow

# Electrical repair
estimate_parasitics -placement
repair_design_every_net

# Timing repair
# After placement a handful of paths (the allocation queue head into the bank pipeline, the
# allocator's candidate into its search) miss by up to 65 ps, and sizing and threshold swaps
# close them without new buffers.
repair_timing -setup -setup_margin 5

# Pin-dense cells
# Cells in tiles over the pin density limit are marked in the database, and every later
# legalisation keeps empty sites beside them (flow/padding.tcl). The station slices
# are left out, since their columns are laid out above.
set tile [ord::microns_to_dbu $pin_dense_tile]
set in_slice [dict create]
foreach inst $slice_cells {
  dict set in_slice $inst 1
}
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE" || [dict exists $in_slice $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] == "SIGNAL" && [$iterm getNet] != "NULL"} {
      incr pins
    }
  }
  dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list $inst $pins]
}
set dense_tiles 0
dict for {key cells} $tiles {
  set pins 0
  foreach cell $cells {
    incr pins [lindex $cell 1]
  }
  if {$pins > $pin_dense_limit * $pin_dense_tile * $pin_dense_tile} {
    incr dense_tiles
    foreach cell $cells {
      odb::dbBoolProperty_create [lindex $cell 0] pin_dense 1
    }
  }
}
puts "Pin-dense tiles: $dense_tiles"
pad_marked_cells $block $pin_dense_sites

# Legalisation
# The station slices and the status slot registers were held during global placement and
# now settle around the taps.
foreach inst [concat $slice_cells $anchored] {
  $inst setPlacementStatus PLACED
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply pins of the new buffers and scan flops
global_connect

# The stage stops on an unconstrained endpoint, an illegal macro or an open supply pin.
check_constraints
check_macros $block
check_supplies $block
write_db $::env(OUTPUT_DB)

# Reports
estimate_parasitics -placement
report_design_area > $report_dir/area.rpt
set core_area [expr {double([[$block getCoreArea] area])}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] == "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set summary [open $report_dir/place.rpt w]
foreach {label area} [list cells $cell_area taps $tap_area macros $macro_area] {
  puts $summary [format "%-12s %10.1f um2" $label [expr {$area / 1e6}]]
}
puts $summary [format "%-12s %10.1f um2" core [expr {$core_area / 1e6}]]
puts $summary [format "%-12s %10.2f %%" utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
report_wns -digits 1 >> $report_dir/place.rpt
report_tns -digits 1 >> $report_dir/place.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Picture of the placement
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/4_place.png

# Routing estimate, not kept in the database
# Five rounds of rip-up give the overflow figure, where the full fifty take close to
# an hour. The clock and the other nets of over 1,000 pins wait for their trees.
global_route -allow_congestion -congestion_iterations 5 -skip_large_fanout_nets 1000 \
  -congestion_report_file $report_dir/congestion.rpt -verbose
