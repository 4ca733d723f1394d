# Setup and hold between two abutted copies on the block's Liberty views, one corner
set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} {
  error "unknown corner $corner"
}
set views $::env(PAIR_VIEWS)
set work [file join $views pair_$corner]
file mkdir $work

# Views of this corner
set late [file join $views smvd_$corner.lib]
set early [file join $views smvd_${corner}_early.lib]
set record [file join $views smvd_$corner.arrivals]
set missing {}
foreach file [list $late $early $record] {
  if {![file exists $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "pair_timing: missing [join $missing {, }]"
  puts "CHECK pair_views_$corner - - FAIL"
  exit 1
}

# Block arrivals at the same corner
set means {}
set arrivals {}
set source [open $record]
foreach line [split [read $source] "\n"] {
  if {[regexp {^mean_latency (\S+) (\S+)$} $line -> clock time]} {
    dict set means $clock $time
  } elseif {[regexp {^arrival (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port min_rise min_fall max_rise max_fall load]} {
    dict set arrivals $port [list $min_rise $min_fall $max_rise $max_fall $load]
  } elseif {$line ne ""} {
    error "$record: unparsed line '$line'"
  }
}
close $source

# Ports of the view
# Each bus bit is a pin of its own in the view; bits are gathered by bus name.
set ports {}
set source [open $late]
set pin ""
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*pin\("([^"\[]+)(?:\[([0-9]+)\])?"\) \{} $line -> pin bit]} {
    set highest [expr {[dict exists $ports $pin bits] ? [dict get $ports $pin bits] : -1}]
    dict set ports $pin bits [expr {$bit eq "" ? -1 : max($bit, $highest)}]
  } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
    dict set ports $pin direction $direction
    set pin ""
  }
}
close $source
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

# The late view serves the late paths and the early view the early ones
read_liberty -max $late
read_liberty -min $early
read_verilog $netlist
link_design smvd_pair

# Budgets of the block's constraints
# The SDC is evaluated with its port commands recorded and every other command ignored, so the
# pair gets exactly the block's budgets whatever the form of their expressions.
set capture [interp create]
$capture eval {
  set recorded {}
  proc unknown {args} { return "" }
  proc source {args} { return "" }
  proc get_ports {args} { return [list ports [lsearch -all -inline -not -glob [concat {*}$args] -*]] }
  proc get_clocks {args} { return [lindex $args end] }
  proc all_inputs {} { return {ports *} }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_case_analysis} {
    proc $command {args} "lappend ::recorded \[list $command \$args\]; return {}"
  }
}
$capture eval [list set ::env(SIGNOFF_ROLE) [expr {$corner eq "ss" ? "slow" : "fast"}]]
set source [open $::env(CHECK_SDC)]
$capture eval [read $source]
close $source
set recorded [$capture eval {set recorded}]
interp delete $capture

# Port names of the top that a block pattern stands for, on copy A or B
proc top_ports {patterns copy} {
  global ports links
  set found {}
  foreach pattern [lindex $patterns 1] {
    regsub -all {([][])} $pattern {\\\1} glob
    dict for {name port} $ports {
      set members [list $name]
      if {[dict get $port bits] >= 0} {
        set members {}
        for {set bit 0} {$bit <= [dict get $port bits]} {incr bit} {
          lappend members "$name\[$bit\]"
        }
      }
      foreach member $members {
        if {![string match $glob $member]} {
          continue
        }
        set base [regsub {^east_} $name ""]
        if {$copy eq "A" && ![string match east_* $name] && $name in $links} {
          lappend found $member
        } elseif {$copy eq "B" && [string match east_* $name] && $base in $links} {
          lappend found $member
        }
      }
    }
  }
  return [lsort -unique $found]
}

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

# Port budgets from each copy's mean clock arrival
# A's mean arrival is its view's latency after the top's clock port. B counts from its own clk
# pin, which the forward arc of A reaches, and the same latency after it.
set budgets 0
foreach entry $recorded {
  lassign $entry command words
  if {$command ni {set_input_delay set_output_delay}} {
    continue
  }
  lassign [split_command $words] options value target
  set clock [dict get $options -clock]
  set side [expr {[dict exists $options -max] ? "-max" : "-min"}]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set delay [expr {$value + $sign * [dict get $means $clock]}]
  set west [top_ports $target A]
  if {[llength $west]} {
    puts $sink "$command -clock $clock $side [format %.3f $delay] \[get_ports {$west}\]"
    incr budgets [llength $west]
  }
  set east [top_ports $target B]
  if {[llength $east]} {
    puts $sink "$command -clock $clock -reference_pin \[get_pins B/$clock\] $side [format %.3f $delay] \[get_ports {$east}\]"
    incr budgets [llength $east]
  }
}
close $sink
if {$budgets == 0} {
  error "no port budget of $::env(CHECK_SDC) applies to the pair"
}
read_sdc $sdc

# Inter-copy paths
# Each joined port ends its paths on the copy that reads it. Clocks, resets and the strap are left
# out. The clocks are the forward arcs themselves, and the others have no hold check and a bound
# of their own.
set untimed {clk cfg_clk rst_n cfg_rst_n chain_pos}
set groups {}
foreach name $links {
  if {$name in $untimed} {
    continue
  }
  set inward [expr {[dict get $ports $name direction] eq "input"}]
  set kind [expr {[string match cfg_* $name] ? ($inward ? "request" : "reply") : ($inward ? "forward" : "ready")}]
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
set failures 0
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
    puts [format "pair_timing: %s %s at %s, worst %s %.1f ps, %d of %d endpoints negative (of %d pins)" \
      $kind $check $corner $pin $slack $negative $rows [llength $pins]]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts [format "CHECK %s %.1f 0 %s" $name $slack $verdict]
    incr failures [expr {$verdict ne "PASS"}]
  }
}

# Clock-to-output in the views
# A's clock pin is the top's clock port, so an arrival at A's east pins is the view's arc from
# clk. Each early arrival at the east data pins must include the block's own clock latency, and
# the forward arcs must give B the block's forward delay; the loads differ from the block's own,
# so a few ps of difference are expected.
set latency [dict get $means clk]
set earliest ""
foreach name $links {
  if {[regexp {^(win|org|dsc)_} $name] && [dict get $ports $name direction] eq "input"} {
    foreach pin [get_pins A/east_$name] {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_min_$edge]
        if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < [lindex $earliest 1])} {
          set earliest [list [get_full_name $pin] $arrival]
        }
      }
    }
  }
}
if {$earliest eq ""} {
  puts "CHECK pair_view_latency_$corner - [format %.1f $latency] FAIL"
  incr failures
} else {
  lassign $earliest pin arrival
  puts [format "pair_timing: earliest east data at %s %.1f ps after clk, block clock latency %.1f ps" $pin $arrival $latency]
  set verdict [expr {$arrival > $latency ? "PASS" : "FAIL"}]
  puts [format "CHECK pair_view_latency_%s %.1f %.1f %s" $corner $arrival $latency $verdict]
  incr failures [expr {$verdict ne "PASS"}]
}

set tolerance 10.0
foreach {clock port} {clk east_clk cfg_clk east_cfg_clk} {
  lassign [dict get $arrivals $port] min_rise min_fall max_rise max_fall
  set pin [get_pins B/$clock]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "CHECK pair_forward_${clock}_$corner - $tolerance FAIL"
    incr failures
    continue
  }
  set difference [expr {max(abs($early - $min_rise), abs($late - $max_rise))}]
  puts [format "pair_timing: %s at B %.1f to %.1f ps, in the block %.1f to %.1f ps at %s" $clock $early $late $min_rise $max_rise $port]
  set verdict [expr {$difference <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "CHECK pair_forward_%s_%s %.1f %.0f %s" $clock $corner $difference $tolerance $verdict]
  incr failures [expr {$verdict ne "PASS"}]
}

# Top ports on the block's budgets, for the record only: the block's own sign-off judges them
set outer {}
foreach port [get_ports * -filter "direction == output"] {
  lappend outer $port
}
foreach check {setup hold} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -to $outer] 0]
  if {$path ne ""} {
    puts [format "pair_timing: top outputs %s at %s, worst %s %.1f ps (not judged)" $check $corner \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
exit [expr {$failures > 0}]
