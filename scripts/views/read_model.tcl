# Abstract LEF and the Liberty of one corner read by OpenROAD, and the block timed
# through them in a wrapper of one instance

source [file dirname [info script]]/libraries.tcl
set lef $::env(LEF_FILE)
set lib $::env(LIB_FILE)
set def $::env(DEF_FILE)
set sdc $::env(SDC_FILE)
set work $::env(WORK)
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
require_files $lef $def $sdc $tech_lef $lib
file mkdir $work
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Die of the layout
set handle [open $def]
while {[gets $handle line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    break
  }
}
close $handle
if {![info exists x1]} {
  puts "FAIL $def: no die area"
  exit 1
}
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]

# Abstract
# The kit's cells come along, because the constraints drive the ports from one of them.
suppress_message STA 1212
read_lef $tech_lef
foreach flavour {R L SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
read_lef $lef
set master [[ord::get_db] findMaster tickseed]
if {$master eq "NULL"} {
  puts "FAIL $lef: no macro tickseed"
  exit 1
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "abstract: [$master getType], $width x $height um, [llength [$master getMTerms]] pins"
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail "$lef: size $width x $height um, die $die_width x $die_height um"
}

set signal_pins {}
set supply_layers [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_layers $name $layers
    continue
  }
  if {[llength $layers] != 1 || [lindex $layers 0] ni {M4 M5 M6 M7}} {
    fail "$lef: pin $name on [join $layers {, }], not one of M4 to M7"
  }
  dict set signal_pins $name [string tolower [$mterm getIoType]]
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply] || [dict get $supply_layers $supply] ne {M8 M9}} {
    fail "$lef: supply pin $supply on [expr {[dict exists $supply_layers $supply] ? [dict get $supply_layers $supply] : {no layer}}], not M8 and M9"
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    lappend obstructed [$layer getName]
  }
}
set obstructed [lsort -unique $obstructed]
puts "routing layers obstructed: [join $obstructed {, }]"
if {$obstructed ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "$lef: obstructions on [join $obstructed {, }], not M1 to M7"
}

# Liberty with the abstract's pins
if {![regexp {tickseed_(slow|typical|fast)\.lib$} $lib -> corner]} {
  puts "FAIL $lib: no corner in the file's name"
  exit 1
}
read_liberty $lib
read_corner_liberty [dict get {slow SS typical TT fast FF} $corner]
set cells [get_lib_cells */tickseed]
if {[llength $cells] != 1} {
  puts "FAIL $lib: [llength $cells] cells named tickseed"
  exit 1
}
set library [get_name [get_property $cells library]]
set liberty_pins [dict create]
foreach pin [get_lib_pins $library/tickseed/*] {
  dict set liberty_pins [get_name $pin] [get_property $pin direction]
}
# A bus is listed whole and by bit, and the supplies are pins of the model too.
dict for {name direction} $liberty_pins {
  if {[dict exists $liberty_pins "$name\[0\]"] || [dict exists $supply_layers $name]} {
    dict unset liberty_pins $name
  }
}
puts "liberty $library: [dict size $liberty_pins] pins"
set missing {}
dict for {name direction} $signal_pins {
  if {![dict exists $liberty_pins $name]} {
    lappend missing $name
  } elseif {[dict get $liberty_pins $name] ne $direction} {
    fail "$lib: $name is [dict get $liberty_pins $name] in the Liberty, $direction in the abstract"
  }
}
if {[llength $missing] > 0} {
  fail "$lib: [llength $missing] pins of the abstract are missing ([join [lrange $missing 0 4] {, }])"
}
set extra {}
foreach name [dict keys $liberty_pins] {
  if {![dict exists $signal_pins $name]} {
    lappend extra $name
  }
}
if {[llength $extra] > 0} {
  fail "$lib: [llength $extra] pins are not in the abstract ([join [lrange $extra 0 4] {, }])"
}
if {$failures > 0} {
  exit 1
}

# Wrapper
# Buses are connected whole, so each Liberty bus meets one wire of the wrapper.
set buses [dict create]
dict for {name direction} $signal_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    set base $name
    dict set buses $base {}
  }
  dict set bus_direction $base $direction
}
set ports {}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range ""
  if {[llength $bits] > 0} {
    set bits [lsort -integer $bits]
    if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} {
      puts "FAIL $lef: bus $name is not whole"
      exit 1
    }
    set range "\[[lindex $bits end]:0\] "
  }
  lappend ports $name
  lappend declarations "  [dict get $bus_direction $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper $work/tickseed_wrapper.v
set handle [open $wrapper w]
puts $handle "module tickseed_wrapper ([join $ports {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  tickseed u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design tickseed_wrapper

# Constraints of the functional mode, with nothing outside the block
# The integration constraints give the clocks, uncertainty, derates, drivers and loads.
# Their port delays are replaced by zero at the pins, so each slack is the time that the
# model leaves outside the block, counted from the clock at its pin.
set source [open $sdc]
set lines {}
set port_clocks [dict create]
foreach line [split [read $source] "\n"] {
  if {[regexp {^current_design} $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay .* -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> kind clock port]} {
    dict set port_clocks $port [list $kind $clock]
    continue
  }
  lappend lines $line
}
close $source
dict for {port entry} $port_clocks {
  lassign $entry kind clock
  lappend lines "set_${kind}_delay 0 -clock $clock \[get_ports {$port}\]"
}
set wrapper_sdc $work/tickseed_wrapper.sdc
set handle [open $wrapper_sdc w]
puts $handle [join $lines "\n"]
close $handle
utl::teeStringBegin
read_sdc $wrapper_sdc
set log [utl::teeStringEnd]
if {[regexp -all -line {^\[WARNING} $log] > 0} {
  puts "FAIL $sdc: warnings on the wrapper"
  exit 1
}
puts "constraints: [dict size $port_clocks] ports with a delay in $sdc, set to 0 at the pins"

set groups [dict create]
dict for {name direction} $signal_pins {
  if {$name in {clk reg_clk}} {
    continue
  }
  if {![regexp {^(hc|hs|axi|sqa|sqb|cqa|cqb|path|dm|scan|mbist)_} $name -> group]} {
    set group $name
  }
  dict lappend groups [list $group $direction] $name
}

# Pins without an arc
# In the functional mode the test controls are constants, and the inputs that the logic
# never reads and the outputs that it ties have no path (the sign-off configuration lists
# the same pins as unread inputs and constant outputs).
set untimed_allowed {
  test_mode scan_en mbist_mode
  axi_wstrb* axi_awprot* axi_arprot* {axi_awaddr[0]} {axi_awaddr[1]} {axi_araddr[0]} {axi_araddr[1]}
  {axi_bresp[0]} {axi_rresp[0]}
}

# A name with a bit index is taken exactly, since string match reads the brackets as a set.
proc allowed {name patterns} {
  foreach pattern $patterns {
    if {$name eq $pattern || [string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Slack of one bit, at the block's input pin or at the wrapper's output port
proc bit_slacks {name direction} {
  if {$direction eq "input"} {
    set object [get_pins "u_block/$name"]
  } else {
    set object [get_ports $name]
  }
  return [list [get_property $object slack_max] [get_property $object slack_min]]
}

puts [format "%-12s %-6s %5s %5s %10s %10s" group dir bits timed setup hold]
set unexpected {}
set untimed_seen {}
dict for {key names} $groups {
  lassign $key group direction
  set timed 0
  set worst_setup ""
  set worst_hold ""
  foreach name $names {
    lassign [bit_slacks $name $direction] late early
    if {$late eq "INF" || $late > 1e20} {
      if {[allowed $name $untimed_allowed]} {
        lappend untimed_seen $name
      } else {
        lappend unexpected $name
      }
      continue
    }
    incr timed
    if {$worst_setup eq "" || $late < $worst_setup} {
      set worst_setup $late
    }
    if {$early ne "INF" && $early < 1e20 && ($worst_hold eq "" || $early < $worst_hold)} {
      set worst_hold $early
    }
  }
  set setup_text [expr {$worst_setup eq "" ? "-" : [format %.1f $worst_setup]}]
  set hold_text [expr {$worst_hold eq "" ? "-" : [format %.1f $worst_hold]}]
  puts [format "%-12s %-6s %5d %5d %10s %10s" $group [string range $direction 0 2] [llength $names] $timed $setup_text $hold_text]
}
puts "untimed as expected in the functional mode: [join $untimed_seen { }]"
if {[llength $unexpected] > 0} {
  fail "$lib: [llength $unexpected] pins have no arc ([join [lrange $unexpected 0 7] {, }])"
}
if {$failures > 0} {
  exit 1
}
puts "PASS model $lef with $lib"
