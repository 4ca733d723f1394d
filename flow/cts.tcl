# Clock trunks, trees and forwarded clocks
source flow/load.tcl
source flow/report.tcl
load_checkpoint $out/placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer $::env(CTS_TRUNK_BUFFER)
set tree_buffer [lindex $::env(CTS_BUFFERS) 0]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

proc pin_location {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc pin_names {iterms} {
  return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Buffer spots along a pin's height: beside the pin, then the middle of every gap between the
# SRAMs (halo included) that lies wholly before x_end
proc channel_spots {port x_end} {
  lassign [pin_location $port] x0 y
  set halo [expr {round($::env(MACRO_HALO) * $::dbu)}]
  set edges {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] - $halo <= $y * $::dbu && $y * $::dbu <= [$box yMax] + $halo} {
      lappend edges [list [expr {double([$box xMin] - $halo) / $::dbu}] [expr {double([$box xMax] + $halo) / $::dbu}]]
    }
  }
  set spots [list [expr {$x0 + 1.0}]]
  set left ""
  foreach edge [lsort -real -index 0 $edges] {
    lassign $edge start end
    if {$left ne "" && $end < $x_end} {
      lappend spots [expr {($left + $start) / 2}]
    }
    set left $end
  }
  return $spots
}

# Forwarded clocks
# Each clock reaches its east port through a chain of its own buffers, one beside the pin and one
# in each logic region between the SRAMs. The chain ends in the synthesized feedthrough and the
# port buffer.
proc forward_chain {port} {
  set net [[$::block findBTerm $port] getNet]
  set feedthrough [driver_of [[[driver_of [[$::block findBTerm east_$port] getNet]] findITerm A] getNet]]
  if {[[[$feedthrough findITerm A] getNet] getName] ne [$net getName]} {
    error "the forward path of $port has more than two cells"
  }
  set y [lindex [pin_location $port] 1]
  set die [$::block getDieArea]
  foreach x [lreverse [channel_spots $port [expr {double([$die xMax]) / $::dbu}]]] {
    set inserted [insert_buffer -buffer_cell $::trunk_buffer -net [$net getName] \
      -load_pins [list [$feedthrough getName]/A] -location [list $x $y] \
      -buffer_name ${port}_forward -net_name ${port}_forward]
    set feedthrough [sta::sta_to_db_inst $inserted]
  }
  return [$feedthrough findITerm A]
}
set forward_inputs [list [forward_chain clk] [forward_chain cfg_clk]]

# The tree builder would take the chain's first buffer for a sink, so that input is off the clock
# net until the trees are built
foreach iterm $forward_inputs {
  set forward_net([$iterm getInst]) [$iterm getNet]
  $iterm disconnect
}

# SRAM clock pins
# The tree builder gives macros a tree of their own, clocked well before the registers, so the
# SRAMs are taken off the net here and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend srams $iterm
    $iterm disconnect
  }
}

# Clock gates
# Each gate drives the root of its own subtree, which the synthesized ICGx1 does slowly
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}

# Branch roots at the die centre
# The clock gates and the registers get separate branches from the centre, so that the gates sit
# near the top of the tree and their subtrees can be balanced against the register tree.
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
set gate_pins {}
set register_pins {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
set branches {}
foreach {name pins} [list gates $gate_pins registers $register_pins] {
  set inserted [insert_buffer -buffer_cell $trunk_buffer -net clk -load_pins [pin_names $pins] \
    -location $centre -buffer_name clk_$name -net_name clk_$name]
  set branch($name) [sta::sta_to_db_inst $inserted]
  lappend branches [[$branch($name) findITerm Y] getNet]
}

# Trunks
# clk runs from its west pin to the centre, and cfg_clk to the middle of its registers, which sit
# by the register port logic. Each has a buffer beside the pin and one in each channel on the way.
proc trunk {port end} {
  set net [[$::block findBTerm $port] getNet]
  set y [lindex [pin_location $port] 1]
  set loads [pin_names [$net getITerms]]
  foreach x [lreverse [channel_spots $port [lindex $end 0]]] {
    set inserted [insert_buffer -buffer_cell $::trunk_buffer -net [$net getName] -load_pins $loads \
      -location [list $x $y] -buffer_name ${port}_trunk -net_name ${port}_trunk]
    set loads [list [get_full_name $inserted]/A]
  }
  return [[[sta::sta_to_db_inst $inserted] findITerm Y] getNet]
}
proc sink_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    incr count
  }
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}
trunk clk $centre
set register_clock_root [trunk cfg_clk [sink_centre [[$block findBTerm cfg_clk] getNet]]]

# Trees
# Only the listed nets get a tree: both branches, every gated net and the register port clock.
set tree_nets [concat $branches [lmap gate $gates {[$gate findITerm GCLK] getNet}] [list $register_clock_root]]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] -root_buf $tree_buffer \
  -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -dont_use_dummy_load -repair_clock_nets

# SRAMs on the nearest register leaf
# A leaf is a tree buffer on the register branch that drives flip-flops.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [clock_source [[$inst findITerm A] getNet]] ne "clk"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set on_registers 0
  set ancestor $inst
  while {[string match BUF* [[$ancestor getMaster] getName]]} {
    set input [[$ancestor findITerm A] getNet]
    if {$ancestor eq $branch(registers) || [llength [$input getBTerms]]} {
      set on_registers [expr {$ancestor eq $branch(registers)}]
      break
    }
    set ancestor [driver_of $input]
  }
  foreach iterm [$net getITerms] {
    if {$on_registers && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
foreach iterm $srams {
  lassign [$iterm getAvgXY] found px py
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm Y] getNet]
}

# Branch balance
# The tree builder balances neither the two branches nor the gated subtrees against each other.
# Delay buffers go in front of the register branch root and of each clock gate until the mean
# clock arrival of every group of flip-flops is within half a buffer delay of the latest group's.
set_propagated_clock [all_clocks]
proc group_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [clock_sinks clk] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[$db_pin getInst] in $::srams_instances} {
      continue
    }
    set group registers
    set net [$db_pin getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set group [$driver getName]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict lappend groups $group [clock_arrival $pin ss]
  }
  return [dict map {group arrivals} $groups {lindex [summary $arrivals] 1}]
}
set srams_instances [lmap iterm $srams {$iterm getInst}]
set delay_buffer $::env(CTS_DELAY_BUFFER)
set step $::env(CTS_DELAY_STEP_PS)
for {set round 0} {$round < 3} {incr round} {
  set means [group_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {group mean} $means {
    set count [expr {int(round(($target - $mean) / $step))}]
    if {$count == 0} {
      continue
    }
    if {$group eq "registers"} {
      set load [list [$branch(registers) getName]/A]
      set location $centre
    } else {
      set load [list $group/CLK]
      set location [lmap value [[$block findInst $group] getLocation] {expr {double($value) / $dbu}}]
    }
    for {set k 0} {$k < $count} {incr k} {
      set net [[[sta::sta_to_db_pin [get_pins [lindex $load 0]]] getNet] getName]
      set inserted [insert_buffer -buffer_cell $delay_buffer -net $net -load_pins $load \
        -location $location -buffer_name clk_delay -net_name clk_delay]
      set load [list [get_full_name $inserted]/A]
      incr added
    }
  }
  puts "balance round $round: target [format %.1f $target] ps, $added delay buffers"
  if {$added == 0} {
    break
  }
}

# Forward chains back on their clock ports
foreach iterm $forward_inputs {
  $iterm connect $forward_net([$iterm getInst])
}

detailed_placement
check_placement -verbose
write_db $out/cts.odb

# Tree figures at both corners
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree $out/cts.rpt
