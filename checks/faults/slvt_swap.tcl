# Cells swapped to SLVT until their share is one point over the limit
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  } else {
    lappend cells $inst
  }
}
set wanted [expr {int(ceil(0.26 * ([llength $cells] + $slvt)))}]
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  regsub {_(L|R)$} [[$inst getMaster] getName] {_SL} name
  set twin [$db findMaster $name]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr slvt
  }
}
if {$slvt < $wanted} {
  error "only $slvt SLVT cells, not $wanted"
}
write_db $::env(FAULT_DB)
