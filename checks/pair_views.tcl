# Liberty view of the routed block at one corner, for timing an abutted pair
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} {
  error "unknown corner $corner"
}
set views $::env(PAIR_VIEWS)
file mkdir $views

# Known warnings of the kit's views, as in the flow
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

read_db $::env(CHECK_DB)
set libraries [expr {$corner eq "ss" ? $::env(SS_LIBS) : $::env(FF_LIBS)}]
foreach library [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $library
}

# Constraints without the input driver and input delays
# write_timing_model counts the driving cell into every arc from an input, the clock ports
# included, which makes hold at the top read better than in flat timing. The view is written
# from a copy of the SDC without set_driving_cell. The input delays are left out as well, since
# the view replaces them, and the inputs are timed below from delays of their own, which OpenSTA
# can't add where a delay with a reference pin is set.
set source [open $::env(CHECK_SDC)]
set trimmed [file join $views func_views_$corner.sdc]
set sink [open $trimmed w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_input_delay)\s} $line]} {
    incr dropped
    continue
  }
  puts $sink $line
}
close $source
close $sink
if {$dropped == 0} {
  error "$::env(CHECK_SDC) has no set_driving_cell or set_input_delay to leave out"
}

# Extracted parasitics, then the SDC with this corner's forward bound
# The port budgets take their reference register from the clock arrivals, so the SPEF is read
# ahead of the SDC, and once more after it for the port loads that the SDC sets.
set ::env(SIGNOFF_ROLE) [expr {$corner eq "ss" ? "slow" : "fast"}]
set ::clock_tree_built 1
read_spef $::env(PAIR_SPEF)
read_sdc $trimmed
set_propagated_clock [all_clocks]
read_spef $::env(PAIR_SPEF)
sta::worst_slack_cmd max

# Clock arrivals inside the block, for the pair session to hold the view against
set record [open [file join $views smvd_$corner.arrivals] w]
foreach clock {clk cfg_clk} {
  set mean [mean_clock_arrival $clock]
  puts $record "mean_latency $clock $mean"
  puts "pair_views: mean $clock arrival at the registers $corner [format %.1f $mean] ps"
}

# Early and late arrival at every output, from the clock ports
foreach port [get_ports * -filter "direction == output"] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set times {}
  foreach side {min max} {
    foreach edge {rise fall} {
      lappend times [get_property $pin arrival_${side}_$edge]
    }
  }
  if {[llength [lsearch -all -not -regexp $times {^-?[0-9.]+(e[-+]?[0-9]+)?$}]] == 0} {
    set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
    lappend times $load
    puts $record "arrival $name $times"
    dict set arrivals $name $times
  }
}
close $record

# The forwarded clocks leave the view's clock-to-output arcs to the forwarded ports, so the top
# sees the forward delay from clk and cfg_clk. Left in, each would time its port from itself.
delete_generated_clock [get_clocks {east_clk east_cfg_clk}]
set late [file join $views smvd_$corner.lib]
write_timing_model -library_name smvd_$corner -cell_name smvd $late
set source [open $late]
set written [split [read $source] "\n"]
close $source

# Setup and hold at each input from the block's own timing
# The view's setup and hold constraints came out up to 50 ps away from the block's own paths (hold
# at org_data[99] at FF 140 ps in the view, 153 ps in the block), so each is set from the block's
# timing with a delay of 0 at its clock's rising edge and no uncertainty. The pin's hold slack is
# then the constraint negated, and its setup slack the period less the constraint. Only inputs of
# one clock are set so, and the resets and the strap keep the view's arcs, since exceptions of
# their own bound them.
set constrained {}
set pin ""
foreach line $written {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line]} {
    dict set constrained $pin $related 1
  }
}
set_clock_uncertainty 0 [all_clocks]
set single {}
dict for {name clocks} $constrained {
  if {[dict size $clocks] == 1 && $name ni {rst_n cfg_rst_n chain_pos}} {
    set clock [dict keys $clocks]
    set_input_delay 0 -clock $clock [get_ports $name]
    dict set single $name $clock
  }
}
set margins {}
dict for {name clock} $single {
  set period [get_property [get_clocks $clock] period]
  set pin [sta::find_pin $name]
  foreach edge {rise fall} {
    set setup [get_property $pin slack_max_$edge]
    set hold [get_property $pin slack_min_$edge]
    if {[string is double -strict $setup]} {
      dict set margins $name $clock setup $edge [expr {$period - $setup}]
    }
    if {[string is double -strict $hold]} {
      dict set margins $name $clock hold $edge [expr {-$hold}]
    }
  }
}

# Late and early views
# write_timing_model gives each clocked output one table, up to 5% below the block's own late
# arrival at the port's load, and no early arrival at all, so hold across the pair would be timed
# on the longest path. Each clocked table is therefore moved to meet the block's late arrival
# at that load, and a copy to meet its early arrival, rise and fall apart; the pair reads the
# copy for its early paths.
proc table_at {index values load} {
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 1}]
  set segment 0
  while {$segment < $last - 1 && $load > [lindex $index $segment+1]} {
    incr segment
  }
  lassign [lrange $index $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set pin ""
set type ""
set related ""
set table ""
set index {}
set moved {}
set checked {}
set shifted {}
set calibrated {}
foreach line $written {
  set early_line $line
  if {[regexp {^\s*library \(smvd_\w+\)} $line]} {
    regsub {smvd_\w+} $line smvd_${corner}_early early_line
  } elseif {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
    set index {}
  } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> numbers]} {
    set index [lmap number [split $numbers ,] {string trim $number}]
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] &&
            [regexp {^(setup|hold)_rising$} $type -> check] && $table in {rise_constraint fall_constraint} &&
            [dict exists $margins $pin $related $check [string range $table 0 3]]} {
    set margin [dict get $margins $pin $related $check [string range $table 0 3]]
    set values [split $numbers ,]
    set shift [expr {$margin - [lindex $values 0]}]
    set line "$head[join [lmap number $values {format %.5f [expr {$number + $shift}]}] ,]$tail"
    set early_line $line
    dict set checked $pin,$related,$check [expr {max(abs($shift), [dict exists $checked $pin,$related,$check] ? [dict get $checked $pin,$related,$check] : 0)}]
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] &&
            $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
    if {![dict exists $arrivals $pin]} {
      error "no arrival at $pin for its $type arc"
    }
    lassign [dict get $arrivals $pin] min_rise min_fall max_rise max_fall load

    # Arrivals count from the rising edge at 0, so a falling edge's own time comes off
    set edge [expr {$type eq "falling_edge" ? "fall" : "rise"}]
    set start [sta::time_sta_ui [[sta::find_clock $related] time $edge]]
    set values [split $numbers ,]
    set value [table_at $index $values $load]
    set shift_late [expr {($table eq "cell_rise" ? $max_rise : $max_fall) - $start - $value}]
    set shift_early [expr {($table eq "cell_rise" ? $min_rise : $min_fall) - $start - $value}]
    set line "$head[join [lmap number $values {format %.5f [expr {$number + $shift_late}]}] ,]$tail"
    set early_line "$head[join [lmap number $values {format %.5f [expr {$number + $shift_early}]}] ,]$tail"
    dict set moved $pin [expr {max(abs($shift_late), [dict exists $moved $pin] ? [dict get $moved $pin] : 0)}]
  }
  lappend calibrated $line
  lappend shifted $early_line
}
set largest [tcl::mathfunc::max {*}[dict values [dict remove $moved east_clk east_cfg_clk]]]
puts "pair_views: [dict size $moved] clocked outputs set to the block's arrivals, late data tables moved by up to [format %.1f $largest] ps"
set largest [expr {[dict size $checked] ? [tcl::mathfunc::max {*}[dict values $checked]] : 0}]
puts "pair_views: [dict size $checked] input checks set to the block's paths, moved by up to [format %.1f $largest] ps"

# Forward arcs
# Each forwarded port gets a rising_edge arc from its clock for the rise and a falling_edge arc
# for the fall, and the other table of each arc holds the opposite edge (about 640 and -500 ps at
# SS), which gave a generated clock on the port a latency of -511 ps at the top. The two become
# one positive unate combinational arc, so the top's clock passes the view as through a buffer.
proc forward_arcs {lines ports} {
  set result {}
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    if {![regexp {^    pin\("(\w+)"\) \{} $line -> pin] || $pin ni $ports} {
      lappend result $line
      incr index
      continue
    }

    # Pin group up to its closing brace, its timing groups by type, their tables by name
    set header {}
    set arcs {}
    set related ""
    while {[set line [lindex $lines [incr index]]] ne "    \}"} {
      if {$line eq "      timing() \{"} {
        set tables {}
        while {[set line [lindex $lines [incr index]]] ne "      \}"} {
          if {[regexp {^        related_pin : "(\w+)";} $line -> related]} {
          } elseif {[regexp {^        timing_type : (\w+);} $line -> type]} {
          } elseif {[regexp {^        (\w+)\(\w+\) \{} $line -> table]} {
            set group [list $line]
            while {[set line [lindex $lines [incr index]]] ne "        \}"} {
              lappend group $line
            }
            dict set tables $table [concat $group [list $line]]
          }
        }
        dict set arcs $type $related $tables
      } else {
        lappend header $line
      }
    }
    if {[lsort [dict keys $arcs]] ne {falling_edge rising_edge} || [dict size [dict get $arcs rising_edge]] != 1} {
      error "$pin has arcs [dict keys $arcs], not one rising and one falling edge from one clock"
    }
    set clock [dict keys [dict get $arcs rising_edge]]
    set rising [dict get $arcs rising_edge $clock]
    set falling [dict get $arcs falling_edge $clock]
    lappend result "    pin(\"$pin\") \{" {*}$header "      timing() \{" "        related_pin : \"$clock\";" \
      "        timing_sense : positive_unate;" "        timing_type : combinational;" \
      {*}[dict get $rising cell_rise] {*}[dict get $rising rise_transition] \
      {*}[dict get $falling cell_fall] {*}[dict get $falling fall_transition] "      \}" "    \}"
    incr index
  }
  return $result
}

set early [file join $views smvd_${corner}_early.lib]
foreach {file lines} [list $late $calibrated $early $shifted] {
  set sink [open $file w]
  puts -nonewline $sink [join [forward_arcs $lines {east_clk east_cfg_clk}] "\n"]
  close $sink
}
puts "pair_views: wrote $late and $early"
