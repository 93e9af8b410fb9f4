# Deliberate bad input: dm_out[10] and hc_valid each moved along their own edge
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc shift_pin {block name dx dy} {
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [expr {[$box xMin] + $dx}]
  set y0 [expr {[$box yMin] + $dy}]
  set x1 [expr {[$box xMax] + $dx}]
  set y1 [expr {[$box yMax] + $dy}]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}

shift_pin $block {dm_out[10]} 480 0
shift_pin $block hc_valid 0 -2016

write_db $::env(OUTPUT_DB)
