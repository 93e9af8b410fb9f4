# Bad chain end: the last flop of chain 7 renamed as the first stage of a two-flop
# synchronizer, as if one had been stitched at the tail
source [file dirname [info script]]/../../scripts/metrics/scan_trace.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

lassign [trace_chain $block 7] flops lockups end error
if {$error != ""} {
  error $error
}
set last [lindex $flops end]
puts "renaming [$last getName]"
$last rename {u_regs.u_sync.first_stage$_DFF_P_}

write_db $::env(OUTPUT_DB)
