# Routed layout read by OpenROAD from its database or its DEF, with a summary that the
# other form must match

set layout $::env(LAYOUT)
set summary_file $::env(SUMMARY)
if {![file readable $layout] || [file size $layout] == 0} {
  puts "FAIL cannot read $layout"
  exit 1
}

if {[file extension $layout] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "tickseed"} {
  puts "FAIL $layout: no block tickseed"
  exit 1
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Summary
set die [$block getDieArea]
set core [$block getCoreArea]
set macros 0
set fixed_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      incr fixed_macros
    }
  }
}
set signal_nets 0
set unrouted {}
set connections 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  incr connections $terminals
  if {$wire eq "NULL"} {
    if {$terminals > 1} {
      lappend unrouted [$net getName]
    }
  }
}
set pins 0
foreach bterm [$block getBTerms] {
  incr pins [llength [$bterm getBPins]]
}
set lines [list \
  "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]" \
  "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]" \
  "rows [llength [$block getRows]]" \
  "instances [llength [$block getInsts]]" \
  "macros $macros, $fixed_macros fixed" \
  "ports [llength [$block getBTerms]] with $pins pin shapes" \
  "signal nets $signal_nets with $connections connections, [llength $unrouted] with pins and no wire"]
set handle [open $summary_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

if {$macros != 22 || $fixed_macros != 22} {
  puts "FAIL $layout: $fixed_macros of $macros macros fixed, 22 expected"
  exit 1
}
if {[llength $unrouted] > 0} {
  puts "FAIL $layout: [llength $unrouted] nets with pins have no wire ([join [lrange $unrouted 0 4] {, }])"
  exit 1
}
puts "PASS layout $layout"
