# Bad outline: die and core 10% wider, so the ratio leaves 1.6:1 and utilization falls
read_db $::env(DATABASE)
set block [ord::get_db_block]

set die [$block getDieArea]
set core [$block getCoreArea]
set extra [expr {[$die dx] / 10}]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [expr {[$core xMax] + $extra}] [$core yMax]]

write_db $::env(OUTPUT_DB)
