# Clock arrival, skew, reg_clk match and macro clock advance on the final layout

source [file dirname [info script]]/common.tcl
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/func.sdc"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
set work_dir [expr {[info exists ::env(METRICS_DIR)] ? $::env(METRICS_DIR) : "$root/build/metrics"}]
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7

require_file $sdc_file

# Clock-path slew limits
# Where a mode's SDC limits the slew on clock paths, that limit needs its own measurement
# at every tree pin, which this check does not make. It stops rather than pass it by.
foreach file [glob -nocomplain [file dirname $sdc_file]/*.sdc] {
  set channel [open $file]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*set_max_transition\M.*-clock_path} $line]} {
      stop "[file tail $file] line $number limits clock-path slew, which is not measured here"
    }
  }
  close $channel
}

# Limits
# Tickseed-MPF specification, Clocking and power: reg_clk's mean insertion delay within
# 30 ps of clk's, and every macro clock pin 40 to 60 ps ahead of the mean flop clock at
# the fast corner, where the macros' input hold binds. The slow corner's advance is
# reported only.
set register_match_ps 30.0
set advance_low_ps 40.0
set advance_high_ps 60.0
set corners {slow fast}

source /opt/signoff/sdc.tcl
source $root/flow/corners.tcl
set block [open_database]

# Constraints on the built tree
# The SDC comes before the parasitics, because OpenSTA times a port load that is set
# after them wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $sdc_file

# Parasitics
# A routed database is extracted afresh, or a SPEF is given. Placement estimates
# serve only for trial figures before routing and must be asked for.
if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
  require_file $::env(SPEF)
  set spef $::env(SPEF)
  set parasitics spef
} elseif {$parasitics == "extract"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    stop "$database has no routed signal net to extract; give SPEF, or PARASITICS=placement for trial figures"
  }
  require_file $platform/rcx_patterns.rules
  file mkdir $work_dir
  set spef $work_dir/clock_tree.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} elseif {$parasitics == "placement"} {
  source $platform/setRC.tcl
  # as the clock tree stage estimates its M5 clock wires
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  stop "PARASITICS is $parasitics, not extract or placement"
}
if {$parasitics != "placement"} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
puts "parasitics: $parasitics"

# Register clock arrival
# Mean of early and late arrival at each register's active clock edge, macros and clock
# gates left out, as the port budgets count it. The specification sets no limit on the
# insertion delay or the skew of either tree, so these are reported only.
set mean_ps [dict create]
puts [format "%-8s %-6s %9s %9s %9s %9s %9s" clock corner registers mean_ps min_ps max_ps skew_ps]
foreach clock {clk reg_clk} {
  if {[sta::find_clock $clock] == "NULL"} {
    fail "$sdc_file defines no clock $clock"
    continue
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $pins] == 0} {
    fail "$clock reaches no register with a propagated arrival"
    continue
  }
  foreach corner $corners {
    if {![dict exists $means $corner]} {
      fail "$clock has no arrival at the $corner corner"
      continue
    }
    set times {}
    dict for {pin arrivals} $pins {
      if {[dict exists $arrivals $corner]} {
        lappend times [expr {[dict get $arrivals $corner] * 1e12}]
      }
    }
    set mean [expr {[dict get $means $corner] * 1e12}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set mean_ps $clock $corner $mean
    puts [format "%-8s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] $mean $low $high [expr {$high - $low}]]
  }
}

# reg_clk against clk
foreach corner $corners {
  if {![dict exists $mean_ps clk $corner] || ![dict exists $mean_ps reg_clk $corner]} {
    fail "no mean insertion of both clocks at the $corner corner"
    continue
  }
  set gap [expr {[dict get $mean_ps reg_clk $corner] - [dict get $mean_ps clk $corner]}]
  puts [format "reg_clk mean insertion %+.1f ps against clk at the %s corner" $gap $corner]
  if {abs($gap) > $register_match_ps} {
    fail [format "reg_clk mean insertion is %+.1f ps from clk's at the %s corner, over %.0f ps" $gap $corner $register_match_ps]
  }
}

# Macro clock advance
set macros 0
puts [format "%-52s %12s %12s" macro_clock_pin advance_slow advance_fast]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      lappend clock_pins $pin
    }
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[llength $clock_pins] != 1} {
    fail "$name has [llength $clock_pins] pins reached by a clock, not one"
    continue
  }
  set pin [lindex $clock_pins 0]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk]} {
    fail "[get_full_name $pin] is not clocked by clk"
    continue
  }
  set advances {}
  set misses {}
  foreach corner $corners {
    if {![dict exists $arrivals clk $corner] || ![dict exists $mean_ps clk $corner]} {
      lappend advances nan
      lappend misses "[get_full_name $pin] has no clk arrival at the $corner corner"
      continue
    }
    set advance [expr {[dict get $mean_ps clk $corner] - [dict get $arrivals clk $corner] * 1e12}]
    lappend advances [format %.1f $advance]
    if {$corner == "fast" && ($advance < $advance_low_ps || $advance > $advance_high_ps)} {
      lappend misses [format "%s is %.1f ps ahead of the mean flop clock at the %s corner, not %.0f to %.0f" \
        [get_full_name $pin] $advance $corner $advance_low_ps $advance_high_ps]
    }
  }
  puts [format "%-52s %12s %12s" [get_full_name $pin] {*}$advances]
  foreach message $misses {
    fail $message
  }
}
if {$macros != 22} {
  fail "found $macros macros, not 22"
}

finish clock_tree
