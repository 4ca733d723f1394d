# Next round of the functional ECO's route with held wires, in a session of its own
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
if {![dict get $state last]} {
  puts "eco: round $round routes [dict size $routed] nets and takes up [dict size $more]"
  lassign [route_held_round $routed $more $out/eco_patch_drc.rpt [dict get $state new]] violations next
  set routed [dict merge $routed $more]
  set changes [list eco_route_round${round}_nets_added [dict size $more] eco_route_round${round}_violations $violations]
  if {[after_round $out $round $routed $violations $next $::env(ECO_ROUTE_BUDGET) [dict get $state new] \
        $::env(ECO_HELD_ROUNDS)] ne "again"} {
    error "after_round ended the route without its last round"
  }
  append_changes $out/eco_patch.rpt [concat $changes eco_round${round}_minutes [expr {([clock seconds] - $started) / 60}]]
  exit
}

# The last round, on the whole design with every net an ordinary one, at a thread count of its own
# (ECO_LAST_THREADS): every one of its passes covers the whole die, 12 minutes and 26 GB at eight
# threads in the trial on run eco-rounds' layout
set_thread_count $::env(ECO_LAST_THREADS)
puts "eco: round $round, the last, routes the whole design after [dict size $routed] nets with held wires, at $::env(ECO_LAST_THREADS) threads"
lassign [route_regular_round $out/eco_patch_drc.rpt [dict get $state new]] violations checked changed
set changes [list eco_route_round${round}_violations $violations eco_route_round${round}_checker_markers $checked \
  eco_route_round${round}_nets_changed [dict size $changed]]
set all [dict merge $routed $changed]
file delete $out/eco_round.txt
if {$violations != 0 || $checked != 0} {
  append_changes $out/eco_patch.rpt $changes
  error "the last round of the route leaves $violations router violations and $checked checker markers and open nets ($out/eco_patch_drc.rpt)"
}
lappend changes eco_nets_routed [dict size $all] router_violations $violations
check_antennas
global_connect
check_placement -verbose
check_supplies
lappend changes eco_round${round}_minutes [expr {([clock seconds] - $started) / 60}]
append_changes $out/eco_patch.rpt $changes
write_db $out/patched.odb
