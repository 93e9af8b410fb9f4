# Case analysis of the sign-off modes within one flow session

# Electrical repair on every net
# The flow SDC holds test_mode and mbist_mode at 0, and the resizer skips a net that is
# constant under case analysis. Sign-off checks slew and capacitance on every net in
# every mode, and in signoff-1 4,301 pins of such nets (long mbist_mode and test_mode
# fanouts across the die) were over the slew limit, so both pins are released for
# repair_design.
proc repair_design_every_net {args} {
  unset_case_analysis [get_ports {test_mode mbist_mode}]
  repair_design {*}$args
  set_case_analysis 0 [get_ports {test_mode mbist_mode}]
}

# Timing repair in the functional mode
# The flow SDC leaves scan_en free, so that hold repair sees the scan paths. Setup is
# repaired with scan_en held at 0, as the func mode holds it: with it free, grt-6's setup
# repair began at -139 ps on 9,030 endpoints, worked 25 minutes on paths from scan_en
# (the worst at the clock-gate SE pins) and ended at -50 ps on them, while the func
# mode's paths into data bank 3's write data stayed at -32.4 ps (an own session on the
# grt-6 database). The shift mode leaves scan_en free and times it at 10 ns.
proc repair_timing_func {setup_margin hold_margin max_buffer_percent} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
}

# Timing repair in BIST mode
# With mbist_mode at 1 the collars hand the macros to the controller, and those paths
# are timed only here. The functional repair comes first, so this one sees its result.
# scan_en is held at 0 as in the BIST mode's constraints: with it free, the BIST repair of
# grt-5 worked for about 20 minutes on paths that start at scan_en, which no sign-off mode
# times at the functional period (the functional repair before it still sees them).
proc repair_timing_bist {args} {
  set_case_analysis 1 [get_ports mbist_mode]
  set_case_analysis 0 [get_ports scan_en]
  repair_timing {*}$args
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports mbist_mode]
}

# Reset removal in shift mode
# In test mode both resets bypass their synchronizers and the tester drives them like
# any other pin, so sign-off checks removal at the synchronizers' asynchronous pins
# (signoff-2: -15.2 ps at SS on reg_rst_n, -21.7 ps at FF on rst_n). The functional
# constraints waive hold from both reset ports. Here the shift case is set, the waiver is
# lifted, the ports get the shift mode's minimum input delay, and hold is repaired on the
# paths from the two reset ports alone. Repaired over every shift-mode endpoint, a
# margin of 30 ps at global route took 1,046 buffers on scan paths and stopped at the
# buffer limit (RSZ-0060). scan_en returns to 0 or to free, as the caller's SDC has it.
proc repair_reset_removal_shift {hold_margin report scan_en_after} {
  set resets [get_ports {rst_n reg_rst_n}]
  set others {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {rst_n reg_rst_n clk reg_clk}} {
      lappend others $port
    }
  }
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  unset_path_exceptions -hold -from $resets
  set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports rst_n]
  set_input_delay -min 0 {*}[at_mean_arrival reg_clk] [get_ports reg_rst_n]
  set_false_path -hold -from [all_registers]
  set_false_path -hold -from $others
  report_checks -path_delay min -from $resets -format end -digits 1 > $report
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
  report_checks -path_delay min -from $resets -format end -digits 1 >> $report
  unset_path_exceptions -hold -from [all_registers]
  unset_path_exceptions -hold -from $others
  set_false_path -hold -from $resets
  set_case_analysis 0 [get_ports test_mode]
  if {$scan_en_after == "free"} {
    unset_case_analysis [get_ports scan_en]
  } else {
    set_case_analysis $scan_en_after [get_ports scan_en]
  }
}

# Wire capacitance of the estimates
# Extraction of route-1 read 12% more capacitance than the global-route estimate on the
# median net over 10 fF, with resistance within 4%. The platform's per-layer values are
# raised by wire_cap_scale after setRC.tcl has set them.
proc scale_layer_capacitance {scale} {
  set source [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  set text [read $source]
  close $source
  set count 0
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $text] {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    incr count
  }
  if {$count != 6} {
    error "setRC.tcl gave [expr {$count}] of the six signal layers M2 to M7"
  }
}
