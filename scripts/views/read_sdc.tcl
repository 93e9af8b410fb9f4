# Constraints of one mode read by OpenSTA on the final netlist (sta -exit)

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/netlist.tcl
set netlist $::env(NETLIST)
set sdc $::env(SDC_FILE)
require_files $netlist $sdc

suppress_msg 1212
read_corner_liberty SS
link_final_netlist $netlist

# An object that matches nothing is only a warning to OpenSTA, so any warning fails here.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set log [string trim [sta::redirect_string_end]]
if {$status} {
  puts "FAIL $sdc: $message"
  exit 1
}
set warnings [regexp -all -line {^Warning} $log]
if {$warnings > 0} {
  puts [join [lrange [split $log "\n"] 0 9] "\n"]
  puts "FAIL $sdc: $warnings warnings"
  exit 1
}

# unconstrained endpoints, loops, missing clocks
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  puts [join [lrange [split $report "\n"] 0 19] "\n"]
  puts "FAIL $sdc: check_setup is not clean"
  exit 1
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
set handle [open $sdc]
set references [regexp -all -- {-reference_pin} [read $handle]]
close $handle
puts "PASS SDC $sdc: clocks $clocks, $references port delays on reference pins, no unmatched object"
