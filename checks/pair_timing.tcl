# Setup and hold between two abutted copies on the block's Liberty views, one corner
source flow/views_constraints.tcl
set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} {
  error "unknown corner $corner"
}
set views $::env(PAIR_VIEWS)
set work [file join $::env(PAIR_WORK) pair_$corner]
file mkdir $work

# Hand-off views of this corner
set late [file join $views smvd_$corner.lib]
set early [file join $views smvd_${corner}_early.lib]
set lef [file join $views smvd.lef]
set missing {}
foreach file [list $late $early $lef] {
  if {![file exists $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "pair_timing: missing [join $missing {, }]"
  puts "CHECK pair_views_$corner - - FAIL"
  exit 1
}

# Ports of the view
set ports [liberty_ports $late]
if {![dict exists $ports clk] || ![dict exists $ports east_clk]} {
  error "$late has no clk or east_clk pin"
}

# Top netlist
# Copy A takes the top's west side and copy B gives the top's east side. Every port with an east
# twin joins A's east port to B's west port; the rest are the top's, shared for the mode ports.
set shared {scan_en test_mode}
set declarations {}
set connections [dict create A {} B {}]
set links {}
dict for {name port} $ports {
  if {[string match east_* $name]} {
    continue
  }
  set range [expr {[dict get $port bits] >= 0 ? "\[[dict get $port bits]:0\] " : ""}]
  set direction [dict get $port direction]
  if {[dict exists $ports east_$name]} {
    set link link_$name
    lappend declarations "  $direction ${range}$name;" "  wire ${range}$link;"
    lappend declarations "  [dict get $ports east_$name direction] ${range}east_$name;"
    dict lappend connections A ".$name\($name\)" ".east_$name\($link\)"
    dict lappend connections B ".$name\($link\)" ".east_$name\(east_$name\)"
    lappend links $name
  } elseif {$name in $shared} {
    lappend declarations "  $direction ${range}$name;"
    dict lappend connections A ".$name\($name\)"
    dict lappend connections B ".$name\($name\)"
  } else {
    lappend declarations "  $direction ${range}a_$name;" "  $direction ${range}b_$name;"
    dict lappend connections A ".$name\(a_$name\)"
    dict lappend connections B ".$name\(b_$name\)"
  }
}
set names {}
foreach declaration $declarations {
  if {[regexp {^  (input|output) (?:\[\S+\] )?(\S+);$} $declaration -> direction name]} {
    lappend names $name
  }
}
set netlist [file join $work smvd_pair.v]
set sink [open $netlist w]
puts $sink "module smvd_pair ([join $names {, }]);"
puts $sink [join $declarations "\n"]
foreach instance {A B} {
  puts $sink "  smvd $instance ([join [dict get $connections $instance] {, }]);"
}
puts $sink "endmodule"
close $sink

# Abutment from the LEF
# Each joined pair must face itself across the edge, A's east pin at the right edge and B's west
# pin at the left on the same layer and track, so the two copies connect pin to pin and the link
# nets carry no wire of their own.
set width ""
set shapes {}
set stream [open $lef]
set pin ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
  } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set pin [string map {\\ {}} $pin]
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && [string map {\\ {}} $name] eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
  }
}
close $stream
if {$width eq ""} {
  puts "pair_timing: $lef has no SIZE"
  puts "CHECK pair_abutment_$corner - 0 FAIL"
  exit 1
}
proc edge_shape {shapes pin x} {
  if {![dict exists $shapes $pin]} {
    return ""
  }
  foreach shape [dict get $shapes $pin] {
    lassign $shape layer x1 y1 x2 y2
    if {abs($x1 - $x) < 1e-4 || abs($x2 - $x) < 1e-4} {
      return [list $layer $y1 $y2]
    }
  }
  return ""
}
set abutted 0
set apart {}
foreach name $links {
  set bits [dict get $ports $name bits]
  set members [expr {$bits < 0 ? [list $name] : {}}]
  for {set bit 0} {$bit <= $bits} {incr bit} {
    lappend members "$name\[$bit\]"
  }
  foreach member $members {
    set west [edge_shape $shapes $member 0]
    set east [edge_shape $shapes east_$member $width]
    if {$west ne "" && $west eq $east} {
      incr abutted
    } else {
      lappend apart "$member ([expr {$west eq "" ? "none" : $west}] against [expr {$east eq "" ? "none" : $east}])"
    }
  }
}
foreach entry [lrange $apart 0 9] {
  puts "pair_timing: east and west pins apart at $entry"
}
puts "pair_timing: $abutted joined pins abut in $lef (width $width um)"
set verdict [expr {[llength $apart] == 0 && $abutted > 0 ? "PASS" : "FAIL"}]
puts "CHECK pair_abutment_$corner [llength $apart] 0 $verdict"
set failures [expr {$verdict ne "PASS"}]

# The late view serves the late paths and the early view the early ones
read_liberty -max $late
read_liberty -min $early
read_verilog $netlist
link_design smvd_pair

# Clocks, uncertainty, mode and forward bounds of the block's constraints
# The SDC is evaluated with those commands recorded and every other command ignored, so the pair
# gets exactly the block's values whatever the form of their expressions.
set capture [interp create]
$capture eval {
  set recorded {}
  proc unknown {args} { return "" }
  proc source {args} { return "" }
  proc get_ports {args} { return [list ports [lsearch -all -inline -not -glob [concat {*}$args] -*]] }
  proc get_clocks {args} { return [lindex $args end] }
  proc all_inputs {} { return {ports *} }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  foreach command {create_clock set_clock_uncertainty set_case_analysis} {
    proc $command {args} "lappend ::recorded \[list $command \$args\]; return {}"
  }
}
$capture eval [list set ::env(SIGNOFF_ROLE) [expr {$corner eq "ss" ? "slow" : "fast"}]]
set source [open $::env(CHECK_SDC)]
$capture eval [read $source]
close $source
set recorded [$capture eval {set recorded}]
set bound [$capture eval [list set forward_delay_[expr {$corner eq "ss" ? "slow" : "fast"}]]]
interp delete $capture

# A recorded command as its options, its value and its last word (the ports or clocks)
proc split_command {words} {
  set options {}
  set value ""
  set index 0
  while {$index < [llength $words] - 1} {
    set word [lindex $words $index]
    if {$word in {-clock -reference_pin -name -period -waveform}} {
      dict set options $word [lindex $words [incr index]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict set options $word 1
    } else {
      set value $word
    }
    incr index
  }
  return [list $options $value [lindex $words end]]
}

# Pair constraints
set sdc [file join $work smvd_pair.sdc]
set sink [open $sdc w]
puts $sink "# Clocks of the pair"
set clocks {}
foreach entry $recorded {
  lassign $entry command words
  if {$command eq "create_clock"} {
    lassign [split_command $words] options value target
    set name [dict get $options -name]
    dict set clocks $name [dict get $options -period]
    puts $sink "create_clock -name $name -period [dict get $options -period] \[get_ports [lindex $target 1]\]"
  }
}

# Copy B is clocked through the forward arcs of copy A's view, early and late apart
puts $sink "set_propagated_clock \[all_clocks\]"
puts $sink "set_operating_conditions -analysis_type on_chip_variation"
foreach entry $recorded {
  lassign $entry command words
  if {$command ne "set_clock_uncertainty"} {
    continue
  }
  lassign [split_command $words] options value target
  set names {}
  foreach clock $target {
    if {[dict exists $clocks $clock]} {
      lappend names $clock
    }
  }
  if {[llength $names]} {
    puts $sink "set_clock_uncertainty [join [dict keys $options]] $value \[get_clocks {$names}\]"
  }
}
foreach entry $recorded {
  lassign $entry command words
  if {$command eq "set_case_analysis"} {
    set held {}
    foreach port [lindex $words end 1] {
      if {$port in $shared} {
        lappend held $port
      }
    }
    if {[llength $held]} {
      puts $sink "set_case_analysis [lindex $words 0] \[get_ports {$held}\]"
    }
  }
}

# Launch of the resets and the strap
# The block bounds each to one cycle from its pin. At the pair, the top's pin launches at the
# rising edge of its clock, and the abutted copy's synchronizers capture a cycle later.
puts $sink "set_input_delay 0 -clock clk \[get_ports {rst_n chain_pos}\]"
puts $sink "set_input_delay 0 -clock cfg_clk \[get_ports cfg_rst_n\]"
puts $sink "set_input_delay 0 -clock cfg_clk -add_delay \[get_ports chain_pos\]"
close $sink
read_sdc $sdc

# Inter-copy paths
# Each joined port ends its paths on the copy that reads it. The clocks are the forward arcs
# themselves and are judged by their delay below. Hold at the resets and the strap is reported
# only, since the constraints cut it at these asynchronous and static pins.
set unjudged {reset strap}
set groups {}
foreach name $links {
  if {$name in {clk cfg_clk}} {
    continue
  }
  set inward [expr {[dict get $ports $name direction] eq "input"}]
  if {$name in {rst_n cfg_rst_n}} {
    set kind reset
  } elseif {$name eq "chain_pos"} {
    set kind strap
  } elseif {[string match cfg_* $name]} {
    set kind [expr {$inward ? "request" : "reply"}]
  } else {
    set kind [expr {$inward ? "forward" : "ready"}]
  }
  set pin [expr {$inward ? "B/$name" : "A/east_$name"}]
  dict lappend groups $kind {*}[get_pins $pin]
}
sta::worst_slack_cmd max

# Worst row, rows and negative rows of an endpoint table, and the lines that fit no pattern
proc read_ends {file} {
  set rows 0
  set negative 0
  set worst ""
  set unparsed {}
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*$|^(max_delay/setup|min_delay/hold) group \S+$|^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)( \((VIOLATED|MET)\))?$} $line -> pin required arrival slack]} {
      lappend unparsed $line
      continue
    }
    incr rows
    incr negative [expr {$slack < 0}]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $pin $slack]
    }
  }
  close $source
  return [list $rows $negative $worst $unparsed]
}

# Slack on each group, setup and hold
puts "pair_timing: $corner corner, views $late and $early"
dict for {kind pins} $groups {
  foreach check {setup hold} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set ends [file join $work ${kind}_$check.end]
    set paths [file join $work ${kind}_$check.rpt]
    report_checks -to $pins -path_delay $side -format end -group_path_count 100000 -endpoint_path_count 1 -digits 1 > $ends
    report_checks -to $pins -path_delay $side -fields {slew cap} -digits 1 > $paths
    set name pair_${check}_${kind}_$corner
    if {![file exists $ends] || ![file exists $paths] || ![regexp {slack \((MET|VIOLATED)\)} [read [set source [open $paths]]]]} {
      puts "pair_timing: no $check report on the $kind paths"
      puts "CHECK $name - 0 FAIL"
      incr failures
      continue
    }
    close $source
    lassign [read_ends $ends] rows negative worst unparsed
    foreach line $unparsed {
      puts "pair_timing: unparsed line in $ends: '$line'"
    }
    if {$rows == 0 || [llength $unparsed]} {
      puts "CHECK $name - 0 FAIL"
      incr failures
      continue
    }
    lassign $worst pin slack
    set judged [expr {$check eq "setup" || $kind ni $unjudged}]
    puts [format "pair_timing: %s %s at %s, worst %s %.1f ps, %d of %d endpoints negative (of %d pins)%s" \
      $kind $check $corner $pin $slack $negative $rows [llength $pins] [expr {$judged ? "" : ", not judged"}]]
    if {!$judged} {
      continue
    }
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts [format "CHECK %s %.1f 0 %s" $name $slack $verdict]
    incr failures [expr {$verdict ne "PASS"}]
  }
}

# Forward delay of the views
# Copy B is clocked through copy A's forward arcs, so the pair runs on the views' own forward
# delay. The east port budgets of the constraints assume at most the bound of this corner.
foreach clock {clk cfg_clk} {
  set pin [get_pins B/$clock]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "pair_timing: no arrival of $clock at B/$clock"
    puts "CHECK pair_forward_${clock}_$corner - $bound FAIL"
    incr failures
    continue
  }
  puts [format "pair_timing: %s at B/%s %.1f ps early, %.1f ps late, from the forward arc of A's view" $clock $clock $early $late]
  set verdict [expr {$late <= $bound ? "PASS" : "FAIL"}]
  puts [format "CHECK pair_forward_%s_%s %.1f %s %s" $clock $corner $late $bound $verdict]
  incr failures [expr {$verdict ne "PASS"}]
}
exit [expr {$failures > 0}]
