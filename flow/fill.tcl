# Filler cells in every gap of every row
source flow/load.tcl
read_db $::env(FILL_INPUT)
set block [ord::get_db_block]

# Threshold voltage swaps of the ECO
# Every wire must survive them, and the old fillers go, so that new ones match their neighbours.
if {$::env(FILL_SWAPS) ne ""} {
  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  set file [open $::env(FILL_SWAPS)]
  set swaps [split [string trim [read $file]] \n]
  close $file
  foreach swap $swaps {
    lassign [split $swap] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "swap $swap names no cell or no master"
    }
    $inst swapMaster $master
  }
  set still 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr still
    }
  }
  puts "eco swaps [llength $swaps], nets with wires $wired before and $still after"
  if {$still != $wired} {
    error "the swaps dropped the wires of [expr {$wired - $still}] nets"
  }
  remove_fillers
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# A row with an empty site left would show here as a gap between neighbouring cells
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
