# SPEF of one corner read by OpenSTA with the final netlist (sta -exit)

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/netlist.tcl
set netlist $::env(NETLIST)
set spef $::env(SPEF_FILE)
require_files $netlist $spef

suppress_msg 1212
read_corner_liberty SS
link_final_netlist $netlist

# Any warning of the reader (a net or pin that the netlist lacks) fails the view.
sta::redirect_string_begin
set status [catch {read_spef $spef} message]
set log [string trim [sta::redirect_string_end]]
if {$status} {
  puts "FAIL $spef: $message"
  exit 1
}
set warnings [regexp -all -line {^Warning} $log]
if {$warnings > 0} {
  puts [join [lrange [split $log "\n"] 0 9] "\n"]
  puts "FAIL $spef: $warnings warnings"
  exit 1
}

# Every driver with a load must carry the file's parasitics.
sta::redirect_string_begin
report_parasitic_annotation
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts "FAIL $spef: no annotation report"
  exit 1
}
lassign [unannotated_loaded_drivers] loaded unloaded
if {[llength $loaded] > 0 || $partial > 0} {
  puts "FAIL $spef: [llength $loaded] loaded drivers without parasitics ([join [lrange $loaded 0 4] {, }]), $partial partly annotated"
  exit 1
}
puts "PASS SPEF $spef: [llength [get_nets *]] nets, every loaded driver annotated ($unloaded drivers without a load)"
