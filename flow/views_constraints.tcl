# Block constraints as the timing views are written from them and checked against
# Sourced in OpenROAD by flow/views_liberty.tcl and in sta by the boundary arc and pair checks.

# Copy of the SDC for the views
# write_timing_model counts the driving cell into every arc from an input, the clock ports
# included, so the top would count its own driver twice. The input delays go as well, since the
# view replaces them. scan_en and test_mode are left free, so that the mode ports and the scan
# outputs behind their gates keep arcs of their own. The bound of one cycle from the resets and
# the strap ignores clock latency, and their hold is cut, neither of which a Liberty arc can
# express, so those inputs are timed as ordinary inputs of their clocks instead. The top cuts
# their hold as the block does.
proc write_view_constraints {input output} {
  set source [open $input]
  set sink [open $output w]
  set dropped {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_case_analysis)\s} $line -> command] ||
        [regexp {^\s*set_max_delay .*(-ignore_clock_latency) -from \[get_ports} $line -> command] ||
        [regexp {^\s*set_false_path (-hold) -from \[get_ports} $line -> command]} {
      dict incr dropped $command
      continue
    }
    puts $sink $line
  }
  close $source
  close $sink
  if {[dict size $dropped] != 5} {
    error "$input: expected a driving cell, input delays, case analysis, port bounds and port hold cuts to leave out, found only [dict keys $dropped]"
  }
}

# Parasitics and constraints of one corner
# The port budgets take their reference register from the clock arrivals, so the SPEF is read
# ahead of the SDC, and once more after it for the port loads that the SDC sets. TT takes the
# SDC's default, the slow bound for setup and the fast one for hold.
proc read_view_constraints {corner sdc spef} {
  if {$corner eq "ss"} {
    set ::env(SIGNOFF_ROLE) slow
  } elseif {$corner eq "ff"} {
    set ::env(SIGNOFF_ROLE) fast
  } else {
    unset -nocomplain ::env(SIGNOFF_ROLE)
  }
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  sta::worst_slack_cmd max
}

# Setup and hold of every input against each clock, {port {clock {setup|hold {rise|fall time}}}}
# Each input gets a delay of 0 at the clock's rising edge, and only paths that end at a cell's
# check of the same clock count: paths to the outputs and between the clocks are cut for good, so
# this comes last in a session. A pin's slack would otherwise take in the bounds on the
# feedthroughs, the output budgets of the scan outputs and the bounds between the clocks.
proc input_margins {clocks} {
  set inputs {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  set_false_path -to [get_ports * -filter "direction == output"]
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch ne $capture} {
        set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }
  set margins {}
  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      set pin [sta::find_pin $name]
      foreach edge {rise fall} {
        set setup [get_property $pin slack_max_$edge]
        set hold [get_property $pin slack_min_$edge]
        if {[string is double -strict $setup] && abs($setup) < 1e6} {
          dict set margins $name $clock setup $edge [expr {$period - $setup}]
        }
        if {[string is double -strict $hold] && abs($hold) < 1e6} {
          dict set margins $name $clock hold $edge [expr {-$hold}]
        }
      }
    }
    unset_input_delay -clock $clock $inputs
  }
  return $margins
}

# Inputs that reach an output through logic alone, {output {input 1}}
proc combinational_pairs {clocks} {
  set inputs {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  set_input_delay 0 -clock [lindex $clocks 0] $inputs
  set pairs {}
  foreach port [get_ports * -filter "direction == output"] {
    foreach path [find_timing_paths -from $inputs -to $port -path_delay max -unconstrained -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      if {[$start is_top_level_port]} {
        dict set pairs [get_full_name $port] [get_full_name $start] 1
      }
    }
  }
  unset_input_delay -clock [lindex $clocks 0] $inputs
  return $pairs
}

# Early and late delay of each combinational pair, {output {input {min|max {rise|fall time}}}}
proc combinational_delays {pairs clock} {
  set delays {}
  dict for {output inputs} $pairs {
    foreach input [dict keys $inputs] {
      set_input_delay 0 -clock $clock [get_ports $input]
      foreach side {min max} {
        foreach edge {rise fall} {
          set path [lindex [find_timing_paths -from [get_ports $input] -${edge}_to [get_ports $output] -path_delay $side -unconstrained] 0]
          if {$path ne ""} {
            dict set delays $output $input $side $edge [get_property [lindex [get_property $path points] end] arrival]
          }
        }
      }
      unset_input_delay -clock $clock [get_ports $input]
    }
  }
  return $delays
}

# Ports of a view, each bus bit a pin of its own, gathered by bus name with their highest bit (-1
# for a single pin) and direction
proc liberty_ports {file} {
  set ports {}
  set stream [open $file]
  set pin ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*pin\("([^"\[]+)(?:\[([0-9]+)\])?"\) \{} $line -> pin bit]} {
      set highest [expr {[dict exists $ports $pin bits] ? [dict get $ports $pin bits] : -1}]
      dict set ports $pin bits [expr {$bit eq "" ? -1 : max($bit, $highest)}]
    } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
      dict set ports $pin direction $direction
      set pin ""
    }
  }
  close $stream
  return $ports
}
