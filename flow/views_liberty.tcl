# Liberty views of the routed block at one corner, late and early
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
if {$corner ni {ss tt ff}} {
  error "unknown corner $corner"
}
set views $::env(VIEWS)
file mkdir $views

# Known warnings of the kit's views, as in the flow
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

read_db $::env(VIEW_DB)
foreach library [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}

# Constraints of the views, from a copy of the SDC
source flow/views_constraints.tcl
set sdc [file join $::env(OUT) views_constraints_$corner.sdc]
write_view_constraints $::env(VIEW_SDC) $sdc
read_view_constraints $corner $sdc $::env(VIEW_SPEF)

# Early and late arrival at every output, from the clock ports
set arrivals {}
set constants {}
set loads {}
foreach port [get_ports * -filter "direction == output"] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set times {}
  foreach side {min max} {
    foreach edge {rise fall} {
      lappend times [get_property $pin arrival_${side}_$edge]
    }
  }
  set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
  dict set loads $name $load
  if {[llength [lsearch -all -not -regexp $times {^-?[0-9.]+(e[-+]?[0-9]+)?$}]] == 0} {
    lappend times $load
    dict set arrivals $name $times
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict set constants $name [sta::pin_sim_logic_value $pin]
  }
}

# The forwarded clocks leave the view's clock-to-output arcs to the forwarded ports, so the top
# sees the forward delay from clk and cfg_clk. Left in, each would time its port from itself.
delete_generated_clock [get_clocks {east_clk east_cfg_clk}]
set late [file join $views smvd_$corner.lib]
write_timing_model -library_name smvd_$corner -cell_name smvd $late
set source [open $late]
set written [split [read $source] "\n"]
close $source

# Delays of the combinational arcs, the feedthroughs and the scan outputs behind scan_en
set pairs {}
set pin ""
foreach line $written {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : combinational;} $line] && $related ni {clk cfg_clk}} {
    dict set pairs $pin $related 1
  }
}
set delays [combinational_delays $pairs clk]

# Setup and hold at each input from the block's own timing
# The view's setup and hold constraints came out up to 50 ps away from the block's own paths (hold
# at org_data[99] at FF 140 ps in the view, 153 ps in the block), so each is set from the block's
# timing without clock uncertainty.
set_clock_uncertainty 0 [all_clocks]
set margins [input_margins {clk cfg_clk}]

# Late and early views
# write_timing_model gives each clocked output one table, up to 5% below the block's own late
# arrival at the port's load, and no early arrival at all, so hold at the top would be timed on
# the longest path. Each clocked table is therefore moved to meet the block's late arrival at that
# load, and a copy to meet its early arrival, rise and fall apart; the top reads the copy for its
# early paths.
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
set direction ""
foreach line $written {
  set early_line $line
  if {[regexp {^\s*library \(smvd_\w+\)} $line]} {
    regsub {smvd_\w+} $line smvd_${corner}_early early_line
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {$direction eq "output" && [regexp {^(\s*capacitance : )[0-9.]+;$} $line -> head]} {
    # An output's own net inside the block is already in its tables, and a pin capacitance would
    # add it to the top's load once more (3 ps at SS on 5 fF at east_org_data[155])
    set line "${head}0.0000;"
    set early_line $line
  } elseif {[regexp {^(\s*)pin\("(.+)"\) \{} $line -> indent pin]} {
    set type ""
    set direction ""
    if {[dict exists $constants $pin]} {
      # Outputs tied in the netlist are constants, not missing arcs
      set line "$line\n$indent  function : \"[dict get $constants $pin]\";"
      set early_line $line
    }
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
            $type eq "combinational" && $table in {cell_rise cell_fall} && [dict exists $pairs $pin $related]} {
    if {![dict exists $delays $pin $related max]} {
      error "no path from $related to $pin for its combinational arc"
    }
    set edge [string range $table 5 end]
    set values [split $numbers ,]
    set value [table_at $index $values [dict get $loads $pin]]
    set shift_late [expr {[dict get $delays $pin $related max $edge] - $value}]
    set shift_early [expr {[dict get $delays $pin $related min $edge] - $value}]
    set line "$head[join [lmap number $values {format %.5f [expr {$number + $shift_late}]}] ,]$tail"
    set early_line "$head[join [lmap number $values {format %.5f [expr {$number + $shift_early}]}] ,]$tail"
    dict set moved $pin,$related [expr {max(abs($shift_late), [dict exists $moved $pin,$related] ? [dict get $moved $pin,$related] : 0)}]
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
puts "views: [dict size $moved] clocked outputs and combinational arcs set to the block's timing, late tables moved by up to [format %.1f $largest] ps"
set largest [expr {[dict size $checked] ? [tcl::mathfunc::max {*}[dict values $checked]] : 0}]
puts "views: [dict size $checked] input checks set to the block's paths, moved by up to [format %.1f $largest] ps"
puts "views: [dict size $constants] outputs tied to a constant ([join [lsort -dictionary [dict keys $constants]] { }])"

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

# Supply pins
# write_timing_model gives VDD and VSS as plain inputs without arcs. They become the supply pins
# of the cell, at the corner's voltage.
proc supply_pins {lines} {
  set result {}
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    incr index
    if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent voltage]} {
      lappend result $line "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0.0);"
    } elseif {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{$} $line -> indent name]} {
      while {[lindex $lines $index] ne "$indent\}"} {
        incr index
      }
      incr index
      lappend result "${indent}pg_pin(\"$name\") \{" "$indent  voltage_name : $name;" \
        "$indent  pg_type : [expr {$name eq "VDD" ? "primary_power" : "primary_ground"}];" "$indent\}"
    } else {
      lappend result $line
    }
  }
  return $result
}

set early [file join $views smvd_${corner}_early.lib]
foreach {file lines} [list $late $calibrated $early $shifted] {
  set sink [open $file w]
  puts -nonewline $sink [join [supply_pins [forward_arcs $lines {east_clk east_cfg_clk}]] "\n"]
  close $sink
}
puts "views: wrote $late and $early"
