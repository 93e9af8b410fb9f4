# Scan stitching by placement

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/padding.tcl
read_db $::env(INPUT_DB)
read_sdc_strict $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
pad_marked_cells $block $pin_dense_sites
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Equal-count bands from south to north, taken west to east and back in turn. An
# even number of bands ends the path on the west side, where the scan ports are.
proc serpentine {flops bands} {
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set count [llength $flops]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set row [lsort -integer -index 1 [lrange $flops $first $last]]
    if {$band % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

proc add_cell {master_name name x y} {
  global added
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc add_net {name} {
  global new_nets
  dict set new_nets $name 1
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Scan flops by clock
# The stage runs ahead of the clock tree, so each flop's clock pin still sits on its port net.
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x\d_} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set clock [[[$inst findITerm CLK] getNet] getName]
  lassign [$inst getLocation] x y
  switch $clock {
    clk     {lappend core_flops [list $inst $x $y $edge]}
    reg_clk {lappend register_flops [list $inst $x $y $edge]}
    default {error "[$inst getName] is clocked by $clock, not by a clock port"}
  }
}
foreach flop $register_flops {
  if {[lindex $flop 3] == "L"} {
    error "[[lindex $flop 0] getName] is a falling-edge flop on reg_clk, which no chain position suits"
  }
}
set total [expr {[llength $core_flops] + [llength $register_flops]}]
puts "$total scan flops: [llength $core_flops] on clk, [llength $register_flops] on reg_clk"

# Chain regions
# The clk flops are cut into 16 stripes of equal count from south to north, and each
# stripe is one chain. The reg_clk flops go as one piece at the head of the chain whose
# stripe holds their centre, so that chain changes clock once.
set chain_count 16
set core_flops [lsort -integer -index 2 [lsort -integer -index 1 $core_flops]]
set centre 0
foreach flop $register_flops {
  incr centre [lindex $flop 2]
}
set centre [expr {$centre / max(1, [llength $register_flops])}]
set below 0
foreach flop $core_flops {
  if {[lindex $flop 2] < $centre} {
    incr below
  }
}
set register_chain [expr {min($chain_count - 1, $below * $chain_count / [llength $core_flops])}]

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  if {$chain == $register_chain} {
    incr length -[llength $register_flops]
  }
  set stripe [serpentine [lrange $core_flops $start [expr {$start + $length - 1}]] 2]
  incr start $length

  # Falling-edge flops lead their chain, since one behind a rising-edge flop would take
  # that flop's new bit in the same cycle.
  set leading {}
  set rising {}
  foreach flop $stripe {
    if {[lindex $flop 3] == "L"} {
      lappend leading $flop
    } else {
      lappend rising $flop
    }
  }
  if {$chain == $register_chain} {
    set order [concat $leading [serpentine $register_flops 4] $rising]
  } else {
    set order [concat $leading $rising]
  }

  # No chain ends on a synchronizer flop, since scan_out would then take its output.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [regexp {_reset\.|first_stage} [[lindex $order $last 0] getName]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  dict set chains $chain $order
}

# Stitching
# SDFH has QN only, so every flop inverts on the way through the chain, and the lockup
# latches and buffers do not. Flop k of a chain (1 at scan_in) holds the bit from
# scan_in complemented k-1 times, and a bit reaches scan_out after N shifts complemented
# when the length N is odd.
set added {}
set new_nets [dict create]
set ties {}
set lockups {}
set hop_buffers 0
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-13s %-14s %6s %12s %10s %12s" chain input output flops lockup_after scan_out wire_um]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $chains $chain]

  # Input port buffer
  set port "scan_in\[$chain\]"
  set port_net [[$block findBTerm $port] getNet]
  if {[llength [$port_net getITerms]] != 0} {
    error "$port already drives [llength [$port_net getITerms]] pins"
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set buffer [add_cell BUFx2_ASAP7_75t_R scan_in_buffer_$chain [[$block getCoreArea] xMin] [$pin_box yMin]]
  set net [add_net scan_in_buffered_$chain]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net

  # Flops and lockup latches
  # Where the chain leaves a rising-edge flop for another clock, a low-transparent latch
  # on the flop's own clock holds the bit for half a cycle against the skew of the trees.
  # A hop of over 20 um leaves its flop through a buffer, so the long wire does not load
  # the functional net on QN.
  set previous ""
  set functional 0
  set lockup_at -
  set wire 0
  set position 0
  foreach flop $order {
    lassign $flop inst x y edge
    set clock [[$inst findITerm CLK] getNet]
    if {$previous != ""} {
      lassign $previous previous_inst previous_x previous_y previous_edge
      set previous_clock [[$previous_inst findITerm CLK] getNet]
      if {$clock != $previous_clock && $previous_edge == "H"} {
        set latch [add_cell DLLx1_ASAP7_75t_R scan_lockup_$chain $previous_x $previous_y]
        [$latch findITerm CLK] connect $previous_clock
        [$latch findITerm D] connect $net
        set net [add_net scan_lockup_output_$chain]
        [$latch findITerm Q] connect $net
        set functional 0
        set lockup_at $position
        lappend lockups [list $chain $position [$previous_clock getName] [$clock getName]]
      }
      set hop [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      if {$functional && $hop > [ord::microns_to_dbu 20]} {
        set buffer [add_cell BUFx2_ASAP7_75t_R scan_hop_buffer_${chain}_$position $previous_x $previous_y]
        [$buffer findITerm A] connect $net
        set net [add_net scan_hop_${chain}_$position]
        [$buffer findITerm Y] connect $net
        incr hop_buffers
      }
      set wire [expr {$wire + $hop}]
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    set functional 1
    set previous $flop
    incr position
  }

  # Output through a buffer of its own beside the last flop, so the wire to the west
  # edge loads no functional net.
  lassign [lindex $order end] last_inst last_x last_y
  set tail [add_cell BUFx2_ASAP7_75t_R scan_out_buffer_$chain $last_x $last_y]
  [$tail findITerm A] connect $net

  # Constant on scan_out
  # The RTL ties scan_out low, and synthesis left a tie cell, behind the port buffer or alone.
  set port "scan_out\[$chain\]"
  set port_net [[$block findBTerm $port] getNet]
  set driver [driver_of $port_net]
  if {$driver == ""} {
    error "$port has no driver"
  }
  if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set port_buffer_input [[$driver getInst] findITerm A]
    set tie [driver_of [$port_buffer_input getNet]]
  } else {
    set port_buffer_input ""
    set tie $driver
  }
  if {$tie == "" || ![regexp {^TIE(LO|HI)} [[[$tie getInst] getMaster] getName]]} {
    error "$port is not driven by a constant"
  }
  lappend ties [$tie getInst]
  if {$port_buffer_input != ""} {
    $port_buffer_input disconnect
    set net [add_net scan_tail_$chain]
    $port_buffer_input connect $net
    [$tail findITerm Y] connect $net
  } else {
    $tie disconnect
    [$tail findITerm Y] connect $port_net
  }

  set length [llength $order]
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts $report [format "%-6d %-13s %-14s %6d %12s %10s %12.1f" $chain "scan_in\[$chain\]" $port $length \
    $lockup_at $polarity [ord::dbu_to_microns $wire]]
  lappend lengths $length
}
puts "chain lengths: $lengths"
puts "hop buffers: $hop_buffers"
puts "lockup latches: [llength $lockups]"
foreach lockup $lockups {
  lassign $lockup chain position from to
  puts "  chain $chain after flop $position, $from to $to"
}

# Tie cells left without a load
foreach inst [lsort -unique $ties] {
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts "removing [$inst getName] ([[$inst getMaster] getName]) and its net [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Flop order for the shift simulation
puts $report ""
puts $report [format "%-6s %-8s %-6s %s" chain position clock instance]
dict for {chain order} $chains {
  set position 1
  foreach flop $order {
    set inst [lindex $flop 0]
    puts $report [format "%-6d %-8d %-6s %s" $chain $position [[[$inst findITerm CLK] getNet] getName] [$inst getName]]
    incr position
  }
}
close $report

# Electrical repair of the scan nets
# Every net from placement is marked dont_touch for the run, and so is every cell
# except those on the nets made here, so repair_design buffers only the long scan
# wires and no functional connection changes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set free_cells [dict create]
foreach name [dict keys $new_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set free_cells [[$iterm getInst] getName] 1
  }
}
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set placed_cells {}
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    lappend placed_cells $inst
  }
  if {![$inst isDoNotTouch] && ![dict exists $free_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design

# Legalisation of the new cells
# The cells from placement stay where they are, and only the added buffers and latches move.
foreach inst $placed_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed_cells {
  $inst setPlacementStatus PLACED
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement -verbose

# Supplies, macros and constraints
global_connect
check_supplies $block
check_macros $block
check_constraints
puts "constraints: check_setup clean"

write_db $::env(OUTPUT_DB)
write_verilog $::env(NETLIST)
