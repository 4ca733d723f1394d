# Outline twice as wide as high, and utilization at the floorplan and now
set target 56.0

proc fail {message} {
  puts "outline: $message"
  puts "CHECK utilization_start - 56 FAIL"
  exit 1
}

# Cell and macro area; fill and decap are left out, and taps too at the floorplan, where the core
# is sized before they are placed
proc cell_area {block skip} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni $skip} {
      set area [expr {$area + [$master getArea]}]
    }
  }
  if {$area == 0} {
    fail "no cells in the layout"
  }
  return $area
}

# Outline
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "no placement rows"
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set error [expr {abs([$die dx] - 2 * [$die dy])}]
puts [format "outline: die %.3f by %.3f um, site %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [expr {double($site_width) / $dbu}]]

puts [format "CHECK outline_error_um %.3f %.3f %s" [expr {double($error) / $dbu}] \
  [expr {double($site_width) / $dbu}] [expr {$error <= $site_width ? "PASS" : "FAIL"}]]

# Utilization now
set core [$block getCoreArea]
set final [expr {100.0 * [cell_area $block CORE_SPACER] / [$core area]}]

# Utilization at the floorplan
# The outline is frozen, so a later netlist may start a little off the target. More than 1.5
# points off calls for a new outline.
if {![file readable $::env(FLOORPLAN_DB)]} {
  fail "cannot read $::env(FLOORPLAN_DB)"
}
set database [odb::dbDatabase_create]
odb::read_db $database $::env(FLOORPLAN_DB)
set start_block [[$database getChip] getBlock]
set start_core [$start_block getCoreArea]
set start_die [$start_block getDieArea]
if {[$start_die dx] != [$die dx] || [$start_die dy] != [$die dy]} {
  fail "the floorplan $::env(FLOORPLAN_DB) has another outline than $::env(CHECK_DB)"
}
set area [cell_area $start_block {CORE_SPACER CORE_WELLTAP}]
set starting [expr {100.0 * $area / [$start_core area]}]
set near [expr {abs($starting - $target) <= 1.5}]
puts [format "utilization: %.2f%% at the floorplan on the frozen %.3f by %.3f um die, against %.0f%%; %.2f%% now with taps" \
  $starting [expr {double([$start_die dx]) / $dbu}] [expr {double([$start_die dy]) / $dbu}] $target $final]

puts [format "CHECK utilization_start %.2f %.0f %s" $starting $target [expr {$near ? "PASS" : "FAIL"}]]
puts [format "CHECK utilization_final %.2f report PASS" $final]
exit [expr {$error > $site_width || !$near}]
