# Bad threshold mix: every RVT logic cell that has an SLVT twin swapped to it
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || ![regexp {^(\w+)_ASAP7_75t_R$} [$master getName] -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin != "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(OUTPUT_DB)
