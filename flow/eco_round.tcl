# Next held round of the functional ECO's route, in a session of its own. After the last held
# round, the round state names the last round (flow/eco_last.tcl).
source flow/load.tcl
source flow/report.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
load_checkpoint $out/eco_round.odb
source flow/tree_constraints.tcl
set started [clock seconds]

set state [read_round $out/eco_round.txt]
set round [dict get $state round]
set routed [dict get $state routed]
set more [dict get $state more]
if {[dict get $state last]} {
  error "$out/eco_round.txt names the last round, which flow/eco_last.tcl runs"
}
puts "eco: round $round routes [dict size $routed] nets and takes up [dict size $more]"
lassign [route_held_round $routed $more $out/eco_patch_drc.rpt [dict get $state new]] violations next
set routed [dict merge $routed $more]
set changes [list eco_route_round${round}_nets_added [dict size $more] eco_route_round${round}_violations $violations]
if {[after_round $out $round $routed $violations $next $::env(ECO_ROUTE_BUDGET) [dict get $state new] \
      $::env(ECO_HELD_ROUNDS)] ne "again"} {
  error "after_round ended the route without its last round"
}
append_changes $out/eco_patch.rpt [concat $changes eco_round${round}_minutes [expr {([clock seconds] - $started) / 60}]]
