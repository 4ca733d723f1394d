# Bad input for the ECO route's check of its result (check_routed in flow/eco_common.tcl): on a copy
# of a routed database in memory, a new net gets a wire straight across a wire of an existing net,
# and the check must count the short and name the existing net, to be taken up in the next round.
# CHECKER_DB names the database. Exits with an error unless the check finds the short.
source flow/eco_common.tcl
read_db $::env(CHECKER_DB)
set block [ord::get_db_block]

# The first straight piece of the first routed signal net, in name order
set victim NULL
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path] && $victim eq "NULL"} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M2 M3}} {
        set victim $net
        break
      }
    }
  }
  if {$victim ne "NULL"} {
    break
  }
}
if {$victim eq "NULL"} {
  error "no routed signal net with a wire on M2 or M3"
}
set layer [$shape getTechLayer]
set bad [odb::dbNet_create $block checker_fault_net]
set wire [odb::dbWire_create $bad]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
if {[$layer getDirection] eq "HORIZONTAL"} {
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  $encoder addPoint [expr {[$shape xMin] - 200}] $y
  $encoder addPoint [expr {[$shape xMax] + 200}] $y
} else {
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  $encoder addPoint $x [expr {[$shape yMin] - 200}]
  $encoder addPoint $x [expr {[$shape yMax] + 200}]
}
$encoder end
puts "checker fault: a wire of checker_fault_net across [$victim getName] on [$layer getName]"
set reach 5000
set box [list [expr {[$shape xMin] - $reach}] [expr {[$shape yMin] - $reach}] [expr {[$shape xMax] + $reach}] [expr {[$shape yMax] + $reach}]]
lassign [check_routed [dict create checker_fault_net $bad] $::env(CHECKER_REPORT) [list $box]] counted named
if {$counted == 0 || ![dict exists $named [$victim getName]]} {
  error "checker fault: the check counted $counted markers and named [dict keys $named], and missed the short with [$victim getName]"
}
puts "checker fault: the check counted $counted markers and named [$victim getName], as it must"
