# Die one row taller than half its width
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set die [$block getDieArea]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]]
write_db $::env(FAULT_DB)
