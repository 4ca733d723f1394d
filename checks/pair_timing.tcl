# Setup and hold between two abutted copies, one corner
# PAIR_MODEL views (the default) times two instances of the block's Liberty views and checks
# their abutment in the abstract. PAIR_MODEL netlist times the pair flat: two instances of the
# block's final netlist, each with the block's SPEF, on the kit's cells of the corner, so that the
# second copy is clocked through the first copy's forward buffers and wires, and every path inside
# either copy is timed too.
source flow/views_constraints.tcl
set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} {
  error "unknown corner $corner"
}
set model [expr {[info exists ::env(PAIR_MODEL)] ? $::env(PAIR_MODEL) : "views"}]
if {$model ni {views netlist}} {
  error "unknown pair model $model"
}
set prefix [expr {$model eq "views" ? "pair" : "pair_flat"}]
set views $::env(PAIR_VIEWS)
set work [file join $::env(PAIR_WORK) ${prefix}_$corner]
file mkdir $work

# Hand-off views of this corner
# The netlist model reads the late view only for the block's ports.
set late [file join $views smvd_$corner.lib]
set early [file join $views smvd_${corner}_early.lib]
set lef [file join $views smvd.lef]
set block_netlist [file join $views smvd.v]
set spef [file join $views smvd.spef]
set inputs [expr {$model eq "views" ? [list $late $early $lef] : [concat [list $late $block_netlist $spef] $::env(PAIR_LIBS)]}]
set missing {}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "pair_timing: missing [join $missing {, }]"
  puts "CHECK ${prefix}_views_$corner - - FAIL"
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
# nets carry no wire of their own. The views model judges it; the netlist model takes it as given.
set failures 0
if {$model eq "views"} {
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
}

if {$model eq "views"} {
  # The late view serves the late paths and the early view the early ones
  read_liberty -max $late
  read_liberty -min $early
  read_verilog $netlist
  link_design smvd_pair
} else {
  # Each copy is the block's netlist with the block's parasitics
  suppress_msg 1111 1212 1140
  foreach library $::env(PAIR_LIBS) {
    read_liberty $library
  }
  read_verilog $block_netlist
  read_verilog $netlist
  link_design smvd_pair
  foreach instance {A B} {
    read_spef -path $instance $spef
  }
}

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
  proc get_lib_cells {args} { return [list lib_cells [lindex $args end]] }
  proc all_inputs {} { return {ports *} }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell
                   set_max_delay set_false_path} {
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

if {$model eq "views"} {
  # Launch of the resets and the strap
  # The block bounds each to one cycle from its pin. At the pair, the top's pin launches at the
  # rising edge of its clock, and the abutted copy's synchronizers capture a cycle later.
  puts $sink "set_input_delay 0 -clock clk \[get_ports {rst_n chain_pos}\]"
  puts $sink "set_input_delay 0 -clock cfg_clk \[get_ports cfg_rst_n\]"
  puts $sink "set_input_delay 0 -clock cfg_clk -add_delay \[get_ports chain_pos\]"
} else {
  # The block's variation, the driver that it assumes at its clock ports, and its bounds between
  # the two asynchronous clocks, which hold inside each copy as in the block. The resets and the
  # strap get no launch: their paths inside a copy are the block's, cut for hold and bounded from
  # the pin there, and the views model times their launch across the pair.
  foreach entry $recorded {
    lassign $entry command words
    if {$command eq "set_timing_derate"} {
      set target [lindex $words end]
      if {[lindex $target 0] eq "lib_cells"} {
        puts $sink "set_timing_derate [lrange $words 0 end-1] \[get_lib_cells {[lindex $target 1]}\]"
      } else {
        puts $sink "set_timing_derate $words"
      }
    } elseif {$command eq "set_driving_cell"} {
      puts $sink "set_driving_cell [lrange $words 0 end-1] \[get_ports {[dict keys $clocks]}\]"
    } elseif {$command in {set_max_delay set_false_path}} {
      set line $command
      set between 1
      for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-from -to}} {
          set target [lindex $words [incr index]]
          if {[lindex $target 0] eq "ports" || ![dict exists $clocks $target]} {
            set between 0
          }
          append line " $word \[get_clocks $target\]"
        } else {
          append line " $word"
        }
      }
      if {$between} {
        puts $sink $line
      }
    }
  }
}
close $sink
read_sdc $sdc
if {[info exists ::env(PAIR_EXTRA_SDC)]} {
  read_sdc $::env(PAIR_EXTRA_SDC)
}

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
  if {$model eq "netlist" && $kind in $unjudged} {
    continue
  }
  set pin [expr {$inward ? "B/$name" : "A/east_$name"}]
  dict lappend groups $kind {*}[get_pins $pin]
}
sta::worst_slack_cmd max

# Worst row, rows and negative rows of an endpoint table, and the lines that fit no pattern
# With a copy named, only that copy's endpoints count.
proc read_ends {file {copy ""}} {
  set rows 0
  set negative 0
  set worst ""
  set unparsed {}
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*$|^(max_delay/setup|min_delay/hold) group \S.*$|^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)( \((VIOLATED|MET)\))?$} $line -> pin required arrival slack]} {
      lappend unparsed $line
      continue
    }
    if {$copy ne "" && ![string match $copy/* $pin]} {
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
# On the views the groups end at the reading copy's pins; flat, they pass through them. Flat, each
# copy is also judged on all of its endpoints, the paths inside it included.
if {$model eq "views"} {
  puts "pair_timing: $corner corner, views $late and $early"
  set selector -to
} else {
  puts "pair_timing: $corner corner, flat on $block_netlist with $spef, the kit's cells of the corner"
  set selector -through
  dict set groups copy_A {}
  dict set groups copy_B {}
}
dict for {kind pins} $groups {
  foreach check {setup hold} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set ends [file join $work ${kind}_$check.end]
    set paths [file join $work ${kind}_$check.rpt]
    set copy ""
    if {[regexp {^copy_(A|B)$} $kind -> copy]} {
      # Every endpoint of the pair once, then the worst path of this copy in full
      set whole [file join $work all_$check.end]
      if {![file exists $whole]} {
        report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 1 > $whole
      }
      file copy -force $whole $ends
      set worst [lindex [read_ends $ends $copy] 2]
      file delete $paths
      if {$worst ne ""} {
        report_checks -to [get_pins [lindex $worst 0]] -path_delay $side -fields {slew cap} -digits 1 > $paths
      }
    } else {
      report_checks $selector $pins -path_delay $side -format end -group_path_count 100000 -endpoint_path_count 1 -digits 1 > $ends
      report_checks $selector $pins -path_delay $side -fields {slew cap} -digits 1 > $paths
    }
    set name ${prefix}_${check}_${kind}_$corner
    if {![file exists $ends] || ![file exists $paths] || ![regexp {slack \((MET|VIOLATED)\)} [read [set source [open $paths]]]]} {
      puts "pair_timing: no $check report on the $kind paths"
      puts "CHECK $name - 0 FAIL"
      incr failures
      continue
    }
    close $source
    lassign [read_ends $ends $copy] rows negative worst unparsed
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
    puts [format "pair_timing: %s %s at %s, worst %s %.1f ps, %d of %d endpoints negative%s%s" \
      $kind $check $corner $pin $slack $negative $rows \
      [expr {$copy eq "" ? " (of [llength $pins] pins)" : ""}] [expr {$judged ? "" : ", not judged"}]]
    if {!$judged} {
      continue
    }
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts [format "CHECK %s %.1f 0 %s" $name $slack $verdict]
    incr failures [expr {$verdict ne "PASS"}]
  }
}

# Forward delay
# Copy B is clocked through copy A's forward arcs, or flat through its forward buffers, so the pair
# runs on that forward delay. The east port budgets of the constraints assume at most the bound of
# this corner.
# Flat, the pin is hierarchical and has no arrival of its own: the clock's loads inside B give it.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
foreach clock {clk cfg_clk} {
  if {$model eq "views"} {
    set loads [get_pins B/$clock]
  } else {
    set loads [get_pins -quiet -of_objects [get_nets B/$clock] -filter "direction == input"]
  }
  set early ""
  set late ""
  foreach pin $loads {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {[finite $min] && ($early eq "" || $min < $early)} {
      set early $min
    }
    if {[finite $max] && ($late eq "" || $max > $late)} {
      set late $max
    }
  }
  if {![finite $early] || ![finite $late]} {
    puts "pair_timing: no arrival of $clock at B/$clock"
    puts "CHECK ${prefix}_forward_${clock}_$corner - $bound FAIL"
    incr failures
    continue
  }
  puts [format "pair_timing: %s at B/%s %.1f ps early, %.1f ps late, %s" $clock $clock $early $late \
    [expr {$model eq "views" ? "from the forward arc of A's view" : "at its [llength $loads] loads inside B, through A's forward buffers"}]]
  set verdict [expr {$late <= $bound ? "PASS" : "FAIL"}]
  puts [format "CHECK %s_forward_%s_%s %.1f %s %s" $prefix $clock $corner $late $bound $verdict]
  incr failures [expr {$verdict ne "PASS"}]
}
exit [expr {$failures > 0}]
