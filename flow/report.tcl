# Clock and timing figures of the stages after placement

# Late arrival of the rising clock edge at a pin, in ps
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

# Clock pins of the flip-flops and SRAMs that a clock port reaches
proc clock_sinks {port} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[string match ICG* [[$inst cell] name]]} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {[clock_source [$db_pin getNet]] eq $port} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# The clock port that a clock net comes from, through buffers and clock gates
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

# Worst clock-pin slew, and insertion delay and skew at each corner, and the forward delay of each
# forwarded clock from its west pin to its east pin
proc report_clock_tree {file} {
  sta::worst_slack_cmd max
  set report [open $file w]
  foreach port {clk cfg_clk} {
    set sinks [clock_sinks $port]
    set slew 0.0
    foreach pin $sinks {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $report "${port}_slew_max_ps [format %.1f $slew]"
    set forward [get_pins [driver_of_port east_$port]/Y]
    foreach corner {ss ff} {
      set arrivals {}
      foreach pin $sinks {
        lappend arrivals [clock_arrival $pin $corner]
      }
      lassign [summary $arrivals] earliest mean latest
      set figures [list sinks [llength $sinks] \
        insertion_min_ps [format %.1f $earliest] insertion_mean_ps [format %.1f $mean] \
        insertion_max_ps [format %.1f $latest] skew_ps [format %.1f [expr {$latest - $earliest}]] \
        forward_ps [format %.1f [clock_arrival $forward $corner]]]
      foreach {name value} $figures {
        puts $report "${port}_${corner}_$name $value"
        puts "${port}_${corner}_$name $value"
      }
    }
  }
  close $report
}

proc driver_of_port {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "$port has no driving cell"
}

# Setup and hold at both corners, design rules and size
proc report_figures {file} {
  set report [open $file w]
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set figures [list placed_cells $cells slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]]
  foreach corner {ss ff} {
    lappend figures setup_wns_${corner}_ps [format %.1f [expr {min(0, [sta::worst_slack -corner $corner -max])}]]
    lappend figures setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -corner $corner -max]]
    lappend figures hold_wns_${corner}_ps [format %.1f [expr {min(0, [sta::worst_slack -corner $corner -min])}]]
    lappend figures hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -corner $corner -min]]
  }
  lappend figures slew_violations [sta::max_slew_violation_count]
  lappend figures capacitance_violations [sta::max_capacitance_violation_count]
  lappend figures fanout_violations [sta::max_fanout_violation_count]
  foreach {name value} $figures {
    puts $report "$name $value"
    puts "$name $value"
  }
  close $report
}
