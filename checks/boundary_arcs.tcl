# Boundary arcs of the block's Liberty views against its own timing, one corner
# Run once on the netlist, which writes the measured arcs to ARC_TABLE, and once on the views,
# which measures them the same way on one instance of the view and compares.
set corner $::env(ARC_CORNER)
if {$corner ni {ss tt ff}} {
  error "unknown corner $corner"
}
set source_kind $::env(ARC_SOURCE)
set table $::env(ARC_TABLE)
set work [file dirname $table]
file mkdir $work
set clocks {clk cfg_clk}
source flow/views_constraints.tcl

suppress_msg 1111 1212 1140

# Measured arcs as {class port reference side edge} -> ps
# Classes: setup and hold at the inputs against each clock, clock to output, the forwarded clocks
# and the combinational arcs (the feedthroughs of the resets and the strap, and the scan outputs
# behind scan_en). Output arrivals count from the rising edge of the clock at the clock port.
proc measure {} {
  global clocks
  set arcs {}
  set constants {}
  foreach port [get_ports * -filter "direction == output"] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    set class [expr {$name in {east_clk east_cfg_clk} ? "forward" : "output"}]
    foreach side {max min} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          dict set arcs [list $class $name - $side $edge] $arrival
        }
      }
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict set constants $name $value
    }
  }
  set pairs [combinational_pairs $clocks]
  dict for {output inputs} [combinational_delays $pairs clk] {
    dict for {input sides} $inputs {
      dict for {side edges} $sides {
        dict for {edge delay} $edges {
          dict set arcs [list through $output $input $side $edge] $delay
        }
      }
    }
  }
  dict for {port references} [input_margins $clocks] {
    dict for {clock checks} $references {
      dict for {check edges} $checks {
        dict for {edge margin} $edges {
          dict set arcs [list $check $port $clock - $edge] $margin
        }
      }
    }
  }
  return [list $arcs $constants]
}

if {$source_kind eq "netlist"} {
  # Block netlist with its parasitics and the constraints that the views are written from. The
  # fill and tap cells have no timing view and stay empty.
  suppress_msg 198
  foreach library [concat $::env(ARC_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
  }
  read_verilog $::env(ARC_NETLIST)
  link_design smvd
  set sdc [file join $work constraints_$corner.sdc]
  write_view_constraints $::env(CHECK_SDC) $sdc
  read_view_constraints $corner $sdc $::env(ARC_SPEF)
  set_clock_uncertainty 0 [all_clocks]

  set sink [open $table.new w]
  foreach clock $clocks {
    puts $sink [list clock $clock [get_property [get_clocks $clock] period]]
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    puts $sink [list port $name $direction]
    if {$direction eq "output"} {
      puts $sink [list load $name [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]]
    }
  }
  lassign [measure] arcs constants
  dict for {name value} $constants {
    puts $sink [list constant $name $value]
  }
  dict for {key time} $arcs {
    puts $sink [list arc {*}$key [format %.3f $time]]
  }
  close $sink
  file rename -force $table.new $table
  puts "boundary_arcs: [dict size $arcs] arcs and [dict size $constants] constant outputs of the netlist at $corner in $table"
  exit 0
}

# Netlist measurements
set periods {}
set loads {}
set flat {}
set flat_constants {}
set flat_ports {}
if {![file exists $table]} {
  puts "boundary_arcs: no netlist measurements in $table"
  puts "CHECK boundary_arcs_$corner - 5 FAIL"
  exit 1
}
set stream [open $table]
foreach line [split [read $stream] "\n"] {
  switch -- [lindex $line 0] {
    clock { dict set periods [lindex $line 1] [lindex $line 2] }
    port { dict set flat_ports [lindex $line 1] [lindex $line 2] }
    load { dict set loads [lindex $line 1] [lindex $line 2] }
    constant { dict set flat_constants [lindex $line 1] [lindex $line 2] }
    arc { dict set flat [lrange $line 1 5] [lindex $line 6] }
    "" {}
    default { error "$table: unparsed line '$line'" }
  }
}
close $stream

# Views of this corner
set views $::env(ARC_VIEWS)
set late [file join $views smvd_$corner.lib]
set early [file join $views smvd_${corner}_early.lib]
foreach file [list $late $early] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "boundary_arcs: missing $file"
    puts "CHECK boundary_arcs_$corner - 5 FAIL"
    exit 1
  }
}

# Ports of the view, each bus bit a pin of its own
set ports [liberty_ports $late]

# One instance of the view, every pin on a top port of the same name
set declarations {}
set connections {}
set view_ports {}
dict for {name port} $ports {
  set bits [dict get $port bits]
  lappend declarations "  [dict get $port direction] [expr {$bits >= 0 ? "\[$bits:0\] " : ""}]$name;"
  lappend connections ".$name\($name\)"
  if {$bits < 0} {
    dict set view_ports $name [dict get $port direction]
  }
  for {set bit 0} {$bit <= $bits} {incr bit} {
    dict set view_ports "$name\[$bit\]" [dict get $port direction]
  }
}
set netlist [file join $work view_$corner.v]
set sink [open $netlist w]
puts $sink "module smvd_view ([join [dict keys $ports] {, }]);"
puts $sink [join $declarations "\n"]
puts $sink "  smvd view ([join $connections {, }]);"
puts $sink "endmodule"
close $sink

# The late view serves the late paths and the early view the early ones. The derates of the
# block's constraints are inside the views, so only the clocks and the loads are set here.
read_liberty -max $late
read_liberty -min $early
read_verilog $netlist
link_design smvd_view
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
dict for {name load} $loads {
  if {[dict exists $view_ports $name]} {
    set_load $load [get_ports $name]
  }
}
sta::worst_slack_cmd max
lassign [measure] arcs constants

# Differences by class
set limit [expr {[info exists ::env(ARC_LIMIT)] ? $::env(ARC_LIMIT) : 5.0}]
set classes {setup hold output forward through}
set worst {}
set counts {}
set missing {}
foreach class $classes {
  dict set worst $class {0.0 -}
  dict set counts $class 0
}
dict for {key time} $flat {
  set class [lindex $key 0]
  if {![dict exists $arcs $key]} {
    lappend missing "$key (netlist only)"
    continue
  }
  set difference [expr {[dict get $arcs $key] - $time}]
  dict incr counts $class
  if {abs($difference) > abs([lindex [dict get $worst $class] 0])} {
    dict set worst $class [list $difference $key]
  }
}
dict for {key time} $arcs {
  if {![dict exists $flat $key]} {
    lappend missing "$key (view only)"
  }
}

# Ports without an arc in the view
set covered {}
foreach key [dict keys $arcs] {
  lassign $key class port reference
  dict set covered $port 1
  if {$reference ne "-"} {
    dict set covered $reference 1
  }
}
set bare {}
dict for {name direction} [dict merge $flat_ports $view_ports] {
  if {![dict exists $view_ports $name] || ![dict exists $flat_ports $name]} {
    lappend bare "$name (not in both)"
  } elseif {[dict exists $flat_constants $name] || [dict exists $constants $name]} {
    if {![dict exists $flat_constants $name] || ![dict exists $constants $name] ||
        [dict get $flat_constants $name] ne [dict get $constants $name]} {
      lappend bare "$name (constant in one only)"
    }
  } elseif {![dict exists $covered $name]} {
    lappend bare $name
  }
}

# Report
set failures 0
puts "boundary_arcs: $corner corner, views $late and $early, netlist table $table"
foreach class $classes {
  lassign [dict get $worst $class] difference key
  set count [dict get $counts $class]
  set verdict [expr {$count > 0 && abs($difference) <= $limit ? "PASS" : "FAIL"}]
  puts [format "boundary_arcs: %s at %s, %d arcs, worst %+.2f ps at %s" $class $corner $count $difference $key]
  puts [format "CHECK boundary_%s_%s %.2f %.1f %s" $class $corner [expr {abs($difference)}] $limit $verdict]
  incr failures [expr {$verdict ne "PASS"}]
}
foreach line [lrange $missing 0 19] {
  puts "boundary_arcs: unmatched arc $line"
}
set verdict [expr {[llength $missing] == 0 ? "PASS" : "FAIL"}]
puts "CHECK boundary_unmatched_$corner [llength $missing] 0 $verdict"
incr failures [expr {$verdict ne "PASS"}]
foreach line [lrange $bare 0 19] {
  puts "boundary_arcs: port without an arc $line"
}
puts "boundary_arcs: [dict size $constants] outputs are constants in the netlist and the view"
set verdict [expr {[llength $bare] == 0 ? "PASS" : "FAIL"}]
puts "CHECK boundary_ports_$corner [llength $bare] 0 $verdict"
incr failures [expr {$verdict ne "PASS"}]
exit [expr {$failures > 0}]
