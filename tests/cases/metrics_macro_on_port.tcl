# Bad macro clock: the clock gate of bank 0 lane 0 hung straight on the clk port net,
# ahead of the whole tree
source [file dirname [info script]]/../../flow/macros.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

set macro [macro_of [macro_roles] data 0 0]
set gate ""
foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate == "" || ![string match ICG* [[$gate getMaster] getName]]} {
  error "the clock of [$macro getName] does not come from its clock gate"
}
set clock_pin [$gate findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
puts "[$gate getName] now on the clk port net"

write_db $::env(OUTPUT_DB)
