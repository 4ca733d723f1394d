# Forward delay from clk to east_clk and from cfg_clk to east_cfg_clk
source checks/corner_session.tcl

# The east port budgets of the constraints assume bounds on the forward delay, one for the slow
# corner and one for the fast; the bound of this session's corner is read from the constraints
set role [expr {$corner eq "ss" ? "slow" : "fast"}]
set limit ""
set sdc [open $::env(CHECK_SDC)]
foreach line [split [read $sdc] "\n"] {
  regexp "^set forward_delay_$role (\[0-9.\]+)\$" $line -> limit
}
close $sdc
if {$limit eq ""} {
  error "$::env(CHECK_SDC) sets no forward_delay_$role"
}

# A fault run may tighten the limit, never loosen it
if {[info exists ::env(FORWARD_LIMIT)]} {
  set limit [expr {min($limit, $::env(FORWARD_LIMIT))}]
}

puts "forward_delay: $corner corner, parasitics $parasitics"
set failures 0
foreach {source port} {clk east_clk cfg_clk east_cfg_clk} {
  set delays {}
  foreach edge {rise fall} {
    set start [get_property [sta::find_pin $source] arrival_max_$edge]
    set end [get_property [sta::find_pin $port] arrival_max_$edge]
    if {![string is double -strict $start] || ![string is double -strict $end]} {
      error "no $edge arrival of $source at $port"
    }
    lappend delays [expr {$end - $start}]
  }

  # Both copies clock on the rising edge, so that one counts
  lassign $delays delay fall
  puts [format "forward_delay: %s to %s at %s, rise %.1f ps, fall %.1f ps" $source $port $corner $delay $fall]
  set verdict [expr {$delay <= $limit ? "PASS" : "FAIL"}]
  puts [format "CHECK forward_delay_%s_%s %.1f %.0f %s" $source $corner $delay $limit $verdict]
  incr failures [expr {$verdict ne "PASS"}]
}
exit [expr {$failures > 0}]
