# Clock insertion delay and skew at every register and SRAM clock pin
source checks/corner_session.tcl
set latency_limit 350.0
set skew_limit 80.0

# A fault run may tighten the limits, never loosen them
if {[info exists ::env(LATENCY_LIMIT)]} {
  set latency_limit [expr {min($latency_limit, $::env(LATENCY_LIMIT))}]
}
if {[info exists ::env(SKEW_LIMIT)]} {
  set skew_limit [expr {min($skew_limit, $::env(SKEW_LIMIT))}]
}

# Sinks: register clock pins and the SRAMs' clk pins, not the clock gates
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match ICG* [[[$pin instance] cell] name]]} {
    lappend sinks $pin
  }
}
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set macro_pins [get_pins -quiet -of_objects $macros -filter "direction == input && is_clock"]
if {[llength $macros] != 5 || [llength $macro_pins] != 5} {
  error "found [llength $macros] SRAMs with [llength $macro_pins] clock pins, not 5"
}
foreach pin $macro_pins {
  if {[get_full_name $pin] ni [lmap sink $sinks {get_full_name $sink}]} {
    lappend sinks $pin
  }
}

# Rising arrivals by clock
set arrivals {}
set unclocked 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]} {
    incr unclocked
    continue
  }
  dict lappend arrivals [get_full_name $clocks] [list $early $late [get_full_name $pin]]
}
puts "clock_tree: $corner corner, parasitics $parasitics"
set failures $unclocked
if {$unclocked} {
  puts "clock_tree: $unclocked of [llength $sinks] clock pins have no single clock arrival"
}
foreach clock {clk cfg_clk} {
  if {![dict exists $arrivals $clock]} {
    puts "clock_tree: no sink of $clock"
    puts "CHECK clock_latency_${clock}_$corner - $latency_limit FAIL"
    incr failures
    continue
  }
  set pins [dict get $arrivals $clock]
  set first [lindex [lsort -real -index 0 $pins] 0]
  set last [lindex [lsort -real -index 1 $pins] end]
  set latency [lindex $last 1]
  set skew [expr {$latency - [lindex $first 0]}]
  puts [format "clock_tree: %s at %s, %d sinks, latency %.1f ps (%s) to %.1f ps (%s), skew %.1f ps" $clock \
    $corner [llength $pins] [lindex $first 0] [lindex $first 2] $latency [lindex $last 2] $skew]
  set verdict [expr {$latency <= $latency_limit ? "PASS" : "FAIL"}]
  puts [format "CHECK clock_latency_%s_%s %.1f %.0f %s" $clock $corner $latency $latency_limit $verdict]
  incr failures [expr {$verdict ne "PASS"}]
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "CHECK clock_skew_%s_%s %.1f %.0f %s" $clock $corner $skew $skew_limit $verdict]
  incr failures [expr {$verdict ne "PASS"}]
}
exit [expr {$failures > 0}]
