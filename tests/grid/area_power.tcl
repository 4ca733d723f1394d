# Power file for comparing power grids on a placement, before any sign-off power run exists.
# Every standard cell gets a share of 30 mW in proportion to its area and the SRAMs get none, so
# that the drop check by layer group (which adds the SRAMs' power itself) reads the grid with an
# even load and the same load on every grid. The figures compare grids; they are not the drop of
# the design.
#   AREA_POWER_DB=<placed.odb> AREA_POWER_OUT=<file.tsv> openroad -no_init -exit tests/grid/area_power.tcl
#   make check-ir-layers CHECK_DB=<placed.odb> SIGNOFF_POWER=<file.tsv>
read_db $::env(AREA_POWER_DB)
set block [ord::get_db_block]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {$total <= 0} {
  puts "area_power: no standard cells in $::env(AREA_POWER_DB)"
  exit 1
}
set file [open $::env(AREA_POWER_OUT) w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set power [expr {[$master isBlock] ? 0.0 : 0.03 * double([$master getWidth]) * [$master getHeight] / $total}]
  puts $file "[$inst getName]\t[$master getName]\t0\t0\t0\t$power"
}
close $file
