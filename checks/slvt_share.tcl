# SLVT share of the placed standard cells
read_db $::env(CHECK_DB)
set limit 25.0

# Taps, fill and decap are left out of the count
set cells 0
set slvt 0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0 || $unplaced} {
  puts "slvt_share: $cells standard cells, $unplaced of them unplaced"
  puts "CHECK slvt_share - $limit FAIL"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts "slvt_share: $slvt SLVT of $cells placed standard cells"
puts "CHECK slvt_share [format %.2f $share] $limit $verdict"
exit [expr {$verdict ne "PASS"}]
