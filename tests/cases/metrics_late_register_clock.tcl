# Bad reg_clk tree: eight more buffers in series at the reg_clk port, so its insertion
# delay runs well past clk's
read_db $::env(DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set port [$block findBTerm reg_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set x [[$block getCoreArea] xMin]
set y [$pin_box yMin]
set net [$port getNet]
for {set i 0} {$i < 8} {incr i} {
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads $iterm
  }
  set buffer [odb::dbInst_create $block $master reg_clk_late_$i]
  $buffer setLocation [expr {$x + $i * 2000}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block reg_clk_late_net_$i]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}
global_connect

write_db $::env(OUTPUT_DB)
