# Bad chain: 60 flops of chain 5 cut out, so it is short against the others and they are
# left on no chain
source [file dirname [info script]]/../../scripts/metrics/scan_trace.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

lassign [trace_chain $block 5] flops lockups end error
if {$error != ""} {
  error $error
}
set first [lindex $flops 100]
set resume [lindex $flops 160]
set bypass [[$first findITerm SI] getNet]
[$first findITerm SI] disconnect
[$resume findITerm SI] disconnect
[$resume findITerm SI] connect $bypass
puts "chain 5 skips from flop 100 to flop 161"

write_db $::env(OUTPUT_DB)
