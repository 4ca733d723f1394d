# Last round of the functional ECO's route, in a session of its own, on the held rounds' result
# (held.odb, and its round state held.txt). Its own stage, so that a change to it runs this round
# again and not the held ones.
source flow/load.tcl
source flow/report.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
load_checkpoint $out/held.odb
source flow/tree_constraints.tcl
set started [clock seconds]
file delete $out/eco_last.rpt

# Nets with a non-default rule (the forwarded clocks and the tree's trunks) that the ECO did not
# change, which the last round holds. With them ordinary in run eco-last-round, the router put a
# new net's M6 wire 32 nm from the 160 nm wide wire of clk_forward_net4258 along 17.8 um, which
# sign-off's routing check failed as a spacing, and wrote net3513 back without its M6 segment from
# the driver's side to the far via stack, which left the forwarded clock open; the router itself
# reported neither. Why it misread these wires was not traced. Held, they are special shapes at
# their drawn width that the router only routes around.
proc nets_with_rules {changed} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    dict set nets [$net getName] $net
  }
  return $nets
}

# The last round: the router on the whole routed design with every net an ordinary one but those
# of nets_with_rules. With the other nets held as special wiring, the router does not see every
# rule against them: in run eco-rounds the held rounds ended with no violation, and sign-off's
# routing check then found corner spacings between routed and held wires next to the new cells,
# as in run eco-version2. Here the router reads every wire as it stands and takes up only what its
# checks name. route_regular_round returns the router's violations, the checker's markers at the
# nets whose wires it changed, and those nets.
proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire count] [$wire length]]
    }
  }
  return $signatures
}

# The access points that the held round stored stay: run on the round's result with them
# cleared, the router stopped 20 minutes in on a pin without access (DRT-1231) on a net that no
# round had touched. route_changed takes such a net's wires up and runs the router again.
proc route_regular_round {drc_report new_cells} {
  set block [ord::get_db_block]
  set before [wire_signatures]
  set stuck [route_changed {} $drc_report all]
  if {[llength $stuck]} {
    puts "eco: the router stopped on pins without access and ran again: $stuck"
  }
  set violations [detailed_route_num_drvs]
  set after [wire_signatures]
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
    set now [expr {[dict exists $after $name] ? [dict get $after $name] : ""}]
    if {$was ne $now} {
      dict set changed $name $net
    }
  }
  puts "eco: the last round changed the wires of [dict size $changed] nets: [dict keys $changed]"
  lassign [check_routed $changed [file rootname $drc_report]_check.rpt [new_cell_boxes $new_cells]] checked named
  puts "eco: router violations $violations, checker markers at changed nets $checked"
  set open [nets_without_wires {}]
  if {[dict size $open] > 0} {
    puts "eco: [dict size $open] nets without wires after the last round: [dict keys $open]"
  }
  return [list $violations [expr {$checked + [dict size $open]}] $changed]
}

set state [read_round $out/held.txt]
if {![dict get $state last]} {
  error "$out/held.txt is not the state before the last round"
}
set round [dict get $state round]
set routed [dict get $state routed]

# The last round, on the whole design with every other net an ordinary one, at its own thread count
# (ECO_LAST_THREADS): every one of its passes covers the whole die, 12 minutes and 26 GB at eight
# threads in the trial on run eco-rounds' layout. The nets with a non-default rule that the ECO
# left alone stay held (nets_with_rules).
set_thread_count $::env(ECO_LAST_THREADS)
puts "eco: round $round, the last, routes the whole design after [dict size $routed] nets with held wires, at $::env(ECO_LAST_THREADS) threads"
set held [hold_nets [nets_with_rules $routed]]
lassign [route_regular_round $out/eco_patch_drc.rpt [dict get $state new]] violations checked changed
release_wires $held
set changes [list eco_route_round${round}_violations $violations eco_route_round${round}_checker_markers $checked \
  eco_route_round${round}_nets_changed [dict size $changed] eco_route_round${round}_nets_held [dict size $held]]
set all [dict merge $routed $changed]
if {$violations != 0 || $checked != 0} {
  append_changes $out/eco_last.rpt $changes
  error "the last round of the route leaves $violations router violations and $checked checker markers and open nets ($out/eco_patch_drc.rpt)"
}
lappend changes eco_nets_routed [dict size $all] router_violations $violations
check_antennas
global_connect
check_placement -verbose
check_supplies
lappend changes eco_round${round}_minutes [expr {([clock seconds] - $started) / 60}]
append_changes $out/eco_last.rpt $changes
write_db $out/patched.odb
