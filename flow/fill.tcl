# Filler cells in every gap of every row
source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint $::env(FILL_INPUT)

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# A row with an empty site left would show here as a gap between neighbouring cells
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set covered [expr {$covered + [$master getWidth] * [$master getHeight]}]
  }
}
set free 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + [$box dx] * [$box dy]}]
}
puts "rows_covered_pct [format %.3f [expr {100.0 * $covered / $free}]]"
if {$covered < $free} {
  error "[expr {($free - $covered) / $site_width / [[[lindex [$block getRows] 0] getSite] getHeight]}] row sites are left empty"
}

write_db $::env(FILL_OUTPUT)
