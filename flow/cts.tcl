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

# Repeater spots along a pin's height: the spot beside the pin, then channel spots taken greedily,
# each the farthest that lies within the spacing of the last one taken, until the end is within
# the spacing. Each repeater on M5 then drives at most the spacing of wire.
proc repeater_spots {port x_end spacing} {
  set spots [channel_spots $port $x_end]
  set taken [list [lindex $spots 0]]
  set rest [lrange $spots 1 end]
  while {$x_end - [lindex $taken end] > $spacing && [llength $rest]} {
    set last [lindex $taken end]
    set pick ""
    foreach x $rest {
      if {$x - $last <= $spacing} {
        set pick $x
      }
    }
    if {$pick eq ""} {
      set pick [lindex $rest 0]
    }
    lappend taken $pick
    set rest [lmap x $rest {if {$x > $pick} {set x} else continue}]
  }
  return $taken
}

# Forwarded clocks
# Each clock reaches its east port through a chain of its own repeaters, one beside the pin and the
# others in channels between the SRAMs at most CTS_FORWARD_SPACING apart. The synthesized
# feedthrough is moved to the last spot, and the port buffer beside the east pin ends the chain;
# both take the trunk's size.
proc forward_chain {port} {
  set net [[$::block findBTerm $port] getNet]
  set port_buffer [driver_of [[$::block findBTerm east_$port] getNet]]
  set feedthrough [driver_of [[$port_buffer findITerm A] getNet]]
  if {[[[$feedthrough findITerm A] getNet] getName] ne [$net getName]} {
    error "the forward path of $port has more than two cells"
  }
  foreach inst [list $port_buffer $feedthrough] {
    $inst swapMaster [[ord::get_db] findMaster $::trunk_buffer]
  }
  set y [lindex [pin_location $port] 1]
  lassign [$port_buffer getLocation] east_x
  set spots [repeater_spots $port [expr {double($east_x) / $::dbu}] $::env(CTS_FORWARD_SPACING)]
  $feedthrough setLocation [expr {round([lindex $spots end] * $::dbu)}] [expr {round($y * $::dbu)}]
  foreach x [lreverse [lrange $spots 0 end-1]] {
    set inserted [insert_buffer -buffer_cell $::trunk_buffer -net [$net getName] \
      -load_pins [list [$feedthrough getName]/A] -location [list $x $y] \
      -buffer_name ${port}_forward_buf -net_name ${port}_forward_net]
    set feedthrough [sta::sta_to_db_inst $inserted]
  }
  puts "forward chain of $port: repeaters at [lmap x $spots {format %.1f $x}] um, port buffer at [format %.1f [expr {double($east_x) / $::dbu}]] um"

  # Wide wires
  set inst $feedthrough
  while {$inst ne $port_buffer} {
    set driven [[$inst findITerm Y] getNet]
    assign_ndr -ndr forward_wide -net [$driven getName]
    set inst [[lindex [lmap iterm [$driven getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
  }
  assign_ndr -ndr forward_wide -net [[[$port_buffer findITerm Y] getNet] getName]
  return [$feedthrough findITerm A]
}
# The chain's nets, and the clk trunk below, run over 115 to 230 um on M6, where their resistance
# is the larger share of their delay. At the default width the forward delay read 130.2 ps at SS at
# global route, over its bound. They are drawn five tracks wide on M6 and M7 only (0.16 um, a width
# of the layers' width table and an odd multiple of the least width, as the deck's M6.W.3 and M7.W.3
# require), with the wide-metal spacing of 0.072 um and some more. On M1 to M5 they keep the default
# width at twice the spacing: at twice the width there, the default vias' M5 enclosure stood past
# the wire's end, and the detailed router stalled at 42 Rect Only violations on M4 and M5
# (runs/fourth-pass.rst); twice the width is also an even multiple, which the deck bars.
create_ndr -name forward_wide -width {M6:M7 0.16} -spacing {M1:M5 *2 M6:M7 0.08 M8:M9 *2}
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
# A gate of the RTL drives up to 160 flip-flops spread over the die, which needs a subtree of two
# levels below it, and the tree builder then delays every other branch to match. Each gate is
# therefore copied, so that every copy drives a compact group of at most CTS_GATE_SINKS flip-flops
# within CTS_GATE_SPAN directly and stands where a leaf buffer would. The copies share the gate's
# clock, enable and test enable, so each register sees the same gated clock; the flip-flops keep
# their names. Groups of 16 without the span bound reached 62 ps of clock slew at TT.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]

# Flip-flop clock pins, as {x y pin}, split by halves along the wider spread until each group
# holds at most size and spans at most span um (half perimeter)
proc split_groups {pins size span} {
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || ([llength $pins] <= $size && $width + $height <= $span * $::dbu)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set pins [lsort -integer -index $axis $pins]
  set groups [expr {max(2, int(ceil(double([llength $pins]) / $size)))}]
  set half [expr {int(ceil(double($groups) / 2)) * int(ceil(double([llength $pins]) / $groups))}]
  set half [expr {min($half, [llength $pins] - 1)}]
  return [concat [split_groups [lrange $pins 0 [expr {$half - 1}]] $size $span] \
    [split_groups [lrange $pins $half end] $size $span]]
}

proc group_centre {group} {
  set x 0.0
  set y 0.0
  foreach pin $group {
    set x [expr {$x + [lindex $pin 0]}]
    set y [expr {$y + [lindex $pin 1]}]
  }
  return [list [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]]
}

proc clone_gate {gate size span} {
  set gclk [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        error "[$gate getName] drives [[$iterm getInst] getName], which is no flip-flop"
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $y $iterm]
    }
  }
  set copies [list $gate]
  set groups [split_groups $pins $size $span]
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  set k 0
  foreach group [lrange $groups 1 end] {
    incr k
    set name "[$gate getName]_copy$k"
    set copy [odb::dbInst_create $::block [$gate getMaster] $name]
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    set net [odb::dbNet_create $::block "${name}_gclk"]
    [$copy findITerm GCLK] connect $net
    foreach pin $group {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[group_centre $group]
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
  return $copies
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}
set copies {}
foreach gate $gates {
  lappend copies {*}[clone_gate $gate $::env(CTS_GATE_SINKS) $::env(CTS_GATE_SPAN)]
}
puts "[llength $gates] clock gates copied to [llength $copies]"
set gates $copies
global_connect

# Trunks
# clk runs from its west pin to the die centre, and cfg_clk to the middle of its registers, which
# sit by the register port logic. Each has a repeater beside the pin and channel repeaters at most
# CTS_TRUNK_SPACING apart, and the tree's root buffer stands at the end.
proc trunk {port end} {
  set net [[$::block findBTerm $port] getNet]
  set y [lindex [pin_location $port] 1]
  set loads [pin_names [$net getITerms]]
  set spots [repeater_spots $port [lindex $end 0] $::env(CTS_TRUNK_SPACING)]
  puts "trunk of $port: repeaters at [lmap x $spots {format %.1f $x}] um, root at [lmap v $end {format %.1f $v}] um"
  set root ""
  foreach location [concat [list $end] [lmap x [lreverse $spots] {list $x $y}]] {
    set inserted [insert_buffer -buffer_cell $::trunk_buffer -net [$net getName] -load_pins $loads \
      -location $location -buffer_name ${port}_trunk_buf -net_name ${port}_trunk_net]
    set loads [list [get_full_name $inserted]/A]
    if {$root eq ""} {
      set root [[[sta::sta_to_db_inst $inserted] findITerm Y] getNet]
    }
  }
  return $root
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
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
set roots [list [trunk clk $centre] [trunk cfg_clk [sink_centre [[$block findBTerm cfg_clk] getNet]]]]

# Trees
# The tree builder builds only below the trunks' roots: the copies of the clock gates are sinks of
# those trees and drive their flip-flops without a tree of their own. Its dummy loads are left
# out: it picks an inverter for them that it then cannot find in the database (CTS-0118).
clock_tree_synthesis -clk_nets [lmap net $roots {$net getName}] -root_buf $tree_buffer \
  -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -dont_use_dummy_load -repair_clock_nets {*}[expr {$::env(CTS_BALANCE) eq "levels" ? "-balance_levels" : ""}]
set_propagated_clock [all_clocks]

# Trunk root off clk
# The tree builder puts its own first buffers beside the trunk's end, so the root buffer there only
# adds a stage. The pin's repeater drives them directly over the trunk.
set root_buffer [driver_of [lindex $roots 0]]
set trunk_net [[$root_buffer findITerm A] getNet]
set repeater [driver_of $trunk_net]
odb::dbInst_destroy $root_buffer
[$repeater findITerm Y] disconnect
[$repeater findITerm Y] connect [lindex $roots 0]
odb::dbNet_destroy $trunk_net
assign_ndr -ndr forward_wide -net [[lindex $roots 0] getName]

# Register tree nets of a clock, with the leaves that drive flip-flops
proc tree_nets {root} {
  set nets [list $root]
  set leaves {}
  for {set k 0} {$k < [llength $nets]} {incr k} {
    set net [lindex $nets $k]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]} {
        if {[lindex $leaves end] ne $net} {
          lappend leaves $net
        }
      }
    }
  }
  return [list $nets $leaves]
}

proc nearest {iterm nets} {
  lassign [$iterm getAvgXY] found px py
  set best ""
  foreach net $nets {
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

proc mean_arrival {pins} {
  return [lindex [summary [lmap pin $pins {clock_arrival $pin ss}]] 1]
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Tree buffers at the middle of their loads
# Around the SRAMs the tree builder leaves some buffers far off their loads: a fourth-level buffer
# at the die centre drove leaves up to 131 um west, 87 ps at SS on that net alone. Each buffer
# that drives leaf buffers only, and stands more than distance um from the middle of its loads'
# box, is moved there, or to the load nearest that middle where that falls on an SRAM or its
# halo. Moving the upper levels as well made every path later, by about 25 ps at SS.
proc on_macro {x y} {
  set halo [expr {round($::env(MACRO_HALO) * $::dbu)}]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] - $halo <= $x && $x <= [$box xMax] + $halo &&
        [$box yMin] - $halo <= $y && $y <= [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

proc input_buffers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc centre_buffers {root distance} {
  set nets [lindex [tree_nets $root] 0]
  set moved 0
  foreach net [lreverse [lrange $nets 1 end]] {
    set points {}
    set upper 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [lrange [$iterm getAvgXY] 1 2]
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [input_buffers [[$inst findITerm Y] getNet]]} {
          set upper 1
        }
      }
    }
    if {$upper} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set driver [driver_of $net]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $distance * $::dbu} {
      continue
    }
    if {[on_macro $x $y]} {
      lassign [lindex [lsort -integer -index 2 [lmap point $points {
        list {*}$point [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]}]] 0] x y
    }
    $driver setLocation $x $y
    incr moved
  }
  puts "$moved tree buffers below [$root getName] moved to the middle of their loads"
}
foreach root $roots {
  centre_buffers $root $::env(CTS_CENTRE_DISTANCE)
}

# Long branches
# Once the fourth level stands at its leaves, a third-level buffer can be left driving them across
# half the die: on the third routed run one drove 159 um of wire from the north of the die to the
# south-west registers, 50 ps of wire and 162 ps of slew at SS. A branch buffer whose farthest
# load is more than reach um away moves to the middle between its driver and its loads, and its
# driver then does the same, except in the top two levels. A point on an SRAM or its halo is moved
# toward the loads.
proc load_middle {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc move_between {inst net} {
  lassign [[driver_of [[$inst findITerm A] getNet]] getLocation] from_x from_y
  lassign [load_middle $net] to_x to_y
  foreach fraction {0.5 0.6 0.7 0.8 0.9 0.4 0.3 0.2} {
    set x [expr {round($from_x + $fraction * ($to_x - $from_x))}]
    set y [expr {round($from_y + $fraction * ($to_y - $from_y))}]
    if {![on_macro $x $y]} {
      break
    }
  }
  $inst setLocation $x $y
}

proc shorten_branches {root reach} {
  set depth([$root getName]) 0
  set moved 0
  foreach net [lindex [tree_nets $root] 0] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set depth([[[$inst findITerm Y] getNet] getName]) [expr {$depth([$net getName]) + 1}]
      }
    }
    if {$net eq $root || [input_buffers $net] == 0} {
      continue
    }
    set driver [driver_of $net]
    lassign [$driver getLocation] driver_x driver_y
    set farthest 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
    }
    if {$farthest <= $reach * $::dbu} {
      continue
    }
    move_between $driver $net
    set input [[$driver findITerm A] getNet]
    if {$depth([$input getName]) >= 2} {
      move_between [driver_of $input] $input
    }
    incr moved
  }
  puts "$moved long branches below [$root getName] shortened"
}
foreach root $roots {
  shorten_branches $root $::env(CTS_BRANCH_REACH)
}

# Slow and wide leaves
# The tree builder clusters no sinks of a small clock (cfg_clk) and leaves some leaves of every
# tree spread wide. The placement estimate reads such a leaf under the slew limit, but routed on
# the lower layers a cfg_clk leaf of 55 to 61 um came out at 114 ps at TT. A leaf whose clock-pin
# slew is over the limit, or whose flip-flops span more than span um, is therefore split into
# compact groups. The leaf buffer keeps the first group, and each other group gets a copy of it at
# the group's middle, driven from the leaf buffer's input, so the split adds no stage to the path.
proc split_leaves {limit size span} {
  update_arrivals
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    set sinks {}
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set pin [get_pins [[$iterm getInst] getName]/CLK]
        lappend sinks [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set driver [driver_of $net]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {$slew > $limit} {
      set groups [split_groups $sinks [expr {min($size, max(1, [llength $sinks] / 2))}] $span]
    } else {
      set groups [split_groups $sinks [llength $sinks] $span]
    }
    if {[llength $groups] == 1} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    set k 0
    foreach group [lrange $groups 1 end] {
      incr k
      set name "[$driver getName]_split$k"
      set copy [odb::dbInst_create $::block [$driver getMaster] ${name}_buf]
      [$copy findITerm A] connect $input
      set copy_net [odb::dbNet_create $::block ${name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation {*}[group_centre $group]
      $copy setPlacementStatus PLACED
    }
    if {[$net getITermCount] == [llength [lindex $groups 0]] + 1} {
      $driver setLocation {*}[group_centre [lindex $groups 0]]
    }
    incr split
  }
  global_connect
  puts "$split slow or wide leaves split"
}

# Clock gates one level up
# The tree builder clusters the gate copies under leaf buffers like flip-flops, which puts their
# flip-flops one stage behind the others. A copy is moved to its leaf buffer's input, where it
# stands in for that buffer, while that net then drives at most CTS_LIFT_MAX_LOADS pins; a leaf
# buffer left without loads is removed. With a limit of 0 no copy moves.
proc input_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

proc lift_gates {gates limit} {
  set lifted 0
  set removed 0
  foreach gate $gates {
    set clk [$gate findITerm CLK]
    set leaf [driver_of [$clk getNet]]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set parent [[$leaf findITerm A] getNet]
    set leaf_net [$clk getNet]
    set after [expr {[input_loads $parent] + 1 - ([input_loads $leaf_net] == 1)}]
    if {$after > $limit} {
      continue
    }
    $clk disconnect
    $clk connect $parent
    incr lifted
    if {[input_loads $leaf_net] == 0} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      incr removed
    }
  }
  puts "$lifted gate copies lifted, $removed leaf buffers removed"
}
lift_gates $gates $::env(CTS_LIFT_MAX_LOADS)

# Flip-flops on branch nets
# The tree builder hangs a few flip-flops on nets that drive tree buffers. Such a net spans its
# branch, and a flip-flop 45 um from the driver saw 97 ps of clock slew at SS. Each moves to the
# nearest leaf that drives no tree buffer.
proc is_flop {iterm} {
  return [expr {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
}

proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc flops_to_leaves {root} {
  set leaves [lindex [tree_nets $root] 1]
  set pure [lmap net $leaves {expr {[drives_buffers $net] ? [continue] : $net}}]
  set moved 0
  foreach net $leaves {
    if {![drives_buffers $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[is_flop $iterm]} {
        set target [nearest $iterm $pure]
        $iterm disconnect
        $iterm connect $target
        incr moved
      }
    }
  }
  puts "$moved flip-flops moved from branch nets to leaves"
}
foreach root $roots {
  flops_to_leaves $root
}

split_leaves $::env(CTS_LEAF_SLEW_PS) $::env(CTS_LEAF_SINKS) $::env(CTS_LEAF_SPAN)

# SRAMs on the register tree
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the input of the
# nearest register leaf, so that the long way to the pin does not slow that leaf's flip-flops.
lassign [tree_nets [lindex $roots 0]] clock_nets clock_leaves
update_arrivals
set sram_groups {}
foreach iterm $srams {
  set leaf [driver_of [nearest $iterm $clock_leaves]]
  set input [[$leaf findITerm A] getNet]
  $iterm connect $input
  lassign [$iterm getAvgXY] found px py
  set pin [[$iterm getInst] getName]/clk
  estimate_parasitics -placement
  set inserted [insert_buffer -buffer_cell [[$leaf getMaster] getName] -net [$input getName] -load_pins [list $pin] \
    -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] -buffer_name clk_sram_buf -net_name clk_sram_net]
  lappend sram_groups [list [list [get_full_name $inserted]/A] [get_pins $pin]]
}

proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend sinks [get_pins [$inst getName]/CLK]
      } else {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

proc leaf_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
  }
  return $pins
}

# Balance
# The tree builder leaves the register leaves, the gated subtrees and the SRAM buffers up to 110 ps
# apart. Groups are the flip-flops of each register leaf, those of each clock gate and each SRAM
# pin, and delay buffers go in front of every group whose mean arrival is early against the
# target, one per step. A leaf net that also drives buffers or gates gets its delay buffers in
# front of its own flip-flops only: delaying the whole net would delay the groups below it as
# well, which then got their own delays on top and came out up to 44 ps late.
proc groups {leaves gates srams} {
  set groups {}
  foreach net $leaves {
    set pins [leaf_sinks $net]
    if {[llength $pins] == [input_loads $net]} {
      lappend groups [list [list [[driver_of $net] getName]/A] $pins]
    } else {
      lappend groups [list [lmap pin $pins {get_full_name $pin}] $pins]
    }
  }
  foreach gate $gates {
    lappend groups [list [list [$gate getName]/CLK] [gate_sinks $gate]]
  }
  return [concat $groups $srams]
}

proc balance {leaves gates srams} {
  set target ""
  update_arrivals
  set groups [groups $leaves $gates $srams]
  for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
    update_arrivals
    set means {}
    foreach group $groups {
      lassign $group loads pins
      lappend means $loads [mean_arrival $pins]
    }
    # The target is a high percentile of the group means, so that a few late groups do not
    # delay all the others; groups later than the target are left as they are and counted
    if {$target eq ""} {
      set sorted [lsort -real -stride 2 -index 1 $means]
      set values [lmap {loads mean} $sorted {set mean}]
      set target [lindex $values [expr {int(floor($::env(CTS_BALANCE_PERCENTILE) / 100.0 * ([llength $values] - 1)))}]]
      set late [llength [lmap mean $values {expr {$mean > $target + $::step / 2 ? 1 : [continue]}}]]
      puts "balance: [llength $values] groups, means [format %.1f [lindex $values 0]] to [format %.1f [lindex $values end]] ps, $late later than the target"
      foreach {loads mean} [lrange $sorted end-11 end] {
        puts [format "  late group %.1f ps at %s" $mean [lindex $loads 0]]
      }
    }
    # A group is raised to within a quarter step of the target, so it may pass the target by three
    # quarters of a step. That costs nothing while it stays under the late groups, which set the
    # insertion delay, and it keeps the earliest groups, which set the skew, near the target.
    set added 0
    foreach {loads mean} $means {
      set count [expr {int(ceil(($target - $mean) / $::step - 0.25))}]
      set location [lmap value [[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getInst] getLocation] {expr {double($value) / $::dbu}}]
      if {[llength $loads] > 1} {
        set location [lmap value [[driver_of [[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet]] getLocation] {expr {double($value) / $::dbu}}]
      }
      for {set k 0} {$k < $count} {incr k} {
        set net [[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet] getName]
        set inserted [insert_buffer -buffer_cell $::delay_buffer -net $net -load_pins $loads \
          -location $location -buffer_name clk_delay_buf -net_name clk_delay_net]
        set loads [list [get_full_name $inserted]/A]
        incr added
      }
    }
    puts "balance round $round: target [format %.1f $target] ps, $added delay buffers"
    if {$added == 0} {
      break
    }
  }
}
set delay_buffer $::env(CTS_DELAY_BUFFER)
set step $::env(CTS_DELAY_STEP_PS)
if {$::env(CTS_BALANCE) eq "own"} {
  balance $clock_leaves $gates $sram_groups
  balance [lindex [tree_nets [lindex $roots 1]] 1] {} {}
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
