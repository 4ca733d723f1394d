# Functional ECO on the base release's final routed database
# The patched RTL is synthesized with the flow's settings. Its registers keep their RTL names, so
# every endpoint whose fan-in differs from the base netlist's is found by name, and the new
# netlist's cone of that endpoint is copied into the database. What the old cones leave unused is
# swept, the new cells go into free sites with every other cell locked, and only the changed nets
# are routed again.
source flow/load.tcl
source flow/report.tcl
source flow/eco_common.tcl
source flow/eco_netlist.tcl
interp recursionlimit {} 20000
set ::clock_tree_built 1
set base $::env(ECO_BASE)
load_checkpoint $base/final.odb
source flow/tree_constraints.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

# Database names escape the brackets of the RTL's register names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no cell [db_name $name] in the database"
  }
  return $inst
}

# Endpoints whose fan-in changed, compared before technology mapping
set old [read_netlist $out/generic_base.v]
set generic [read_netlist $out/generic.v]
set new [read_netlist $out/synth.v]
set old_ends [endpoint_signatures old $old]
set new_ends [endpoint_signatures generic $generic]
dict for {end signature} $old_ends {
  if {![dict exists $new_ends $end]} {
    error "the patched netlist has no endpoint $end"
  }
}
set changed {}
set new_registers {}
dict for {end signature} $new_ends {
  lassign $end cell pin
  if {$cell eq "port"} {
    if {[dict get $old_ends $end] != $signature} {
      error "output port $pin changed, which this stage does not patch"
    }
    continue
  }
  if {![dict exists $new cells $cell]} {
    error "$cell is in the generic netlist but not in the mapped one"
  }
  if {![dict exists $old cells $cell]} {
    if {![regexp {^DFFHQNx} [dict get $new cells $cell master]]} {
      error "new cell $cell is a [dict get $new cells $cell master], and only flip-flops can be added"
    }
    dict set new_registers $cell 1
    if {$pin ne "CLK"} {
      lappend changed $end
    }
  } elseif {[dict get $old_ends $end] != $signature} {
    if {$pin in {CLK GCLK}} {
      error "the clock of $cell changed, which this stage does not patch"
    }
    lappend changed $end
  }
}
set new_registers [dict keys $new_registers]
puts "eco: endpoints [dict size $new_ends], changed [llength $changed], new flip-flops [llength $new_registers]"
foreach end $changed {
  puts "eco: changed endpoint $end"
}
if {[llength $changed] == 0} {
  error "the patched netlist changes no endpoint"
}

# Cones of the changed endpoints in the new netlist
set end_nets {}
foreach end $changed {
  lassign $end cell pin
  lappend end_nets [dict get $new cells $cell conns $pin]
}
set full_cone [cone_cells $new $end_nets]
puts "eco: cone of [llength $full_cone] cells"

# Nets of the cone that the base already computes
# The mapped netlists give each net a structural signature too (registers and ports by name, gates
# by cell and inputs). A net of the cone whose signature is that of a gate's output in the base's
# mapped netlist is the same function of the same registers and ports, so the cone reads that
# gate's net in the database instead of a copy, as long as the gate is still there. The first
# routed ECO copied the register read's address decode and the reset's test bypass this way
# (about 80 cells), and read test_mode at its port. Repair may have resized or rebuffered such a
# gate, which leaves its output's function alone; the equivalence check of sign-off compares the
# result with the patched netlist.
set base_mapped [read_netlist $base/synth.v]
set base_copies {}
dict for {cell entry} [dict get $base_mapped cells] {
  set master [dict get $entry master]
  if {[boundary_master $master]} {
    continue
  }
  foreach pin [master_outputs $master] {
    if {[dict exists $entry conns $pin]} {
      set key [signature base_mapped $base_mapped [dict get $entry conns $pin]]
      if {![dict exists $base_copies $key]} {
        dict set base_copies $key [list $cell $pin]
      }
    }
  }
}
set matched {}
foreach cell $full_cone {
  set entry [dict get $new cells $cell]
  foreach pin [master_outputs [dict get $entry master]] {
    if {![dict exists $entry conns $pin]} {
      continue
    }
    set net [source_net $new [dict get $entry conns $pin]]
    set key [signature new_mapped $new $net]
    if {![dict exists $base_copies $key]} {
      continue
    }
    lassign [dict get $base_copies $key] base_cell base_pin
    set inst [$block findInst [db_name $base_cell]]
    if {$inst eq "NULL" || [$inst findITerm $base_pin] eq "NULL" || [[$inst findITerm $base_pin] getNet] eq "NULL"} {
      continue
    }
    dict set matched $net [[$inst findITerm $base_pin] getNet]
  }
}
set cone [cone_cells $new $end_nets $matched]
puts "eco: [dict size $matched] nets of the cone found in the base, cone of [llength $cone] cells left to copy"

# State before the edits
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set pins_before [net_pins $block]

remove_fillers
global_route -start_incremental

# New flip-flops are the scan version of the mapped cell. Each takes the clock and scan enable of
# the register on the same clock net in the new netlist whose name shares the most with its own,
# so it hangs on an existing gate or leaf of the tree.
proc common_prefix {a b} {
  set length 0
  while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
    incr length
  }
  return $length
}

proc scan_enable_loads {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The input net of the buffer that drives a net, or NULL
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [[$driver findITerm A] getNet]
    }
  }
  return NULL
}

set siblings {}
set enable_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set enable_buffers {}
set count_enable 0
foreach cell $new_registers {
  set master_name [dict get $new cells $cell master]
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set clock [source_net $new [dict get $new cells $cell conns CLK]]
  set best ""
  set best_length -1
  dict for {other other_cell} [dict get $new cells] {
    if {$other eq $cell || [lsearch -exact $new_registers $other] >= 0
        || ![dict exists $other_cell conns CLK] || ![regexp {^DFFHQNx} [dict get $other_cell master]]} {
      continue
    }
    if {[source_net $new [dict get $other_cell conns CLK]] ne $clock} {
      continue
    }
    set length [common_prefix $cell $other]
    if {$length > $best_length} {
      set best $other
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no register shares the clock of $cell"
  }
  set sibling [find_inst $best]
  set inst [odb::dbInst_create $block $master [db_name $cell]]
  [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  dict set siblings $cell $best
  puts "eco: $cell clocked with $best on [[[$sibling findITerm CLK] getNet] getName]"

  # The scan enable comes through a buffer of its own, from the first net up the sibling's scan
  # enable tree that reaches no flip-flop or clock gate. Joined to the sibling's net, which reaches
  # some 26 flip-flops, the first ECO run had that net routed again and stopped twice on a
  # flip-flop's scan enable pin that the fixed wires around it left without access (DRT-1231).
  set source [[$sibling findITerm SE] getNet]
  while {[scan_enable_loads $source]} {
    set upstream [driver_input $source]
    if {$upstream eq "NULL" || [llength [$upstream getBTerms]]} {
      error "no scan enable net without flip-flops above [[[$sibling findITerm SE] getNet] getName]"
    }
    set source $upstream
  }
  set buffer [odb::dbInst_create $block $enable_buffer eco_scan_enable_$count_enable]
  set buffered [odb::dbNet_create $block eco_scan_enable_net_$count_enable]
  incr count_enable
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $buffered
  [$inst findITerm SE] connect $buffered
  lappend enable_buffers $buffer
  puts "eco: $cell scan enable from [$source getName] through [$buffer getName]"
}

# Copies of the cone cells, and the database net of each new-netlist net
set cone_names {}
set count 0
foreach cell $cone {
  set master [$db findMaster [dict get $new cells $cell master]]
  set inst [odb::dbInst_create $block $master eco_cell_$count]
  dict set cone_names $cell $inst
  incr count
}
set net_count 0
set db_nets {}
proc db_net {net} {
  global new cone_names db_nets net_count block matched
  set net [source_net $new $net]
  if {[dict exists $db_nets $net]} {
    return [dict get $db_nets $net]
  }
  if {![dict exists $new drivers $net]} {
    error "net $net of the patched netlist has no driver"
  }
  set driver [dict get $new drivers $net]
  if {[dict exists $matched $net] && [lindex $driver 0] ne "port"} {
    set result [dict get $matched $net]
  } elseif {[lindex $driver 0] eq "port"} {
    # Inputs reach the logic through their port buffer, the flow's input* buffer on the port's net.
    # The port net itself is never a cone's leaf: joined to it, new gates met the port with no
    # buffer between (win_addr[6] and [7] in sign-off's electrical check of the first ECO), and
    # the port net, routed again, lost its piece to the pin (east_cfg_rdata[8] and [9]).
    # The walk goes down the chain of single buffers from the port, to the output of the flow's
    # input* buffer or to the first net with more than one load or a load that is no buffer.
    # Hold buffers may stand ahead of the port buffer (hold10395 on win_addr[6]), and repair may
    # have replaced the port buffer by its own (wire372 there).
    set result [[$block findBTerm [lindex $driver 1]] getNet]
    set buffer NULL
    while {1} {
      set loads {}
      foreach iterm [$result getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]
          || ($buffer ne "NULL" && [string match input* [$buffer getName]])} {
        break
      }
      set buffer [lindex $loads 0]
      set result [[$buffer findITerm Y] getNet]
      if {$result eq "NULL"} {
        error "[$buffer getName] on input [lindex $driver 1] drives no net"
      }
    }
    if {$buffer eq "NULL"} {
      error "input [lindex $driver 1] reaches [llength $loads] loads on [$result getName] with no buffer between"
    }
    puts "eco: input [lindex $driver 1] read through its port buffer [$buffer getName] on [$result getName]"
  } else {
    lassign $driver kind cell pin
    if {[dict exists $cone_names $cell]} {
      set result [odb::dbNet_create $block eco_net_$net_count]
      incr net_count
      [[dict get $cone_names $cell] findITerm $pin] connect $result
    } else {
      set iterm [[find_inst $cell] findITerm $pin]
      set result [$iterm getNet]
      if {$result eq "NULL"} {
        set result [odb::dbNet_create $block eco_net_$net_count]
        incr net_count
        $iterm connect $result
      }
    }
  }
  dict set db_nets $net $result
  return $result
}

dict for {cell inst} $cone_names {
  set outputs [master_outputs [dict get $new cells $cell master]]
  dict for {pin net} [dict get $new cells $cell conns] {
    if {$pin in $outputs} {
      db_net $net
    } else {
      [$inst findITerm $pin] connect [db_net $net]
    }
  }
}

# Changed endpoints take their new cone; the old one is swept once the new cells are placed
set released {}
foreach end $changed {
  lassign $end cell pin
  set iterm [[find_inst $cell] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend released $old_net
  }
  $iterm connect [db_net [dict get $new cells $cell conns $pin]]
}


# Placement: each new cell starts at the middle of the placed cells it connects to, over a few
# passes so that cells fed only by new cells follow, and is then legalized with every other cell
# locked. Clock and scan enable nets are too wide to say where a cell belongs.
set added_insts {}
foreach cell $new_registers {
  lappend added_insts [find_inst $cell]
}
lappend added_insts {*}$enable_buffers {*}[dict values $cone_names]
# Locations of the cells that share a net with a cell, on nets of 24 pins at most other than clock
# and scan enable; with dictionaries given, only of the cells that one of them names
proc neighbour_points {inst args} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || [llength [$net getITerms]] > 24 || [[$iterm getMTerm] getName] in {CLK SE}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set known [expr {[llength $args] == 0}]
      foreach among $args {
        if {[dict exists $among [$other_inst getName]]} {
          set known 1
        }
      }
      if {$known} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list $xs $ys]
}

set placed {}
foreach pass {1 2 3 4} {
  foreach inst $added_insts {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    lassign [neighbour_points $inst $before $placed] xs ys
    if {[llength $xs] == 0} {
      continue
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $added_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "no placed neighbour for [$inst getName]"
  }
}

# Refinement: each pass moves every new cell to the median of all the cells it connects to, new
# ones included. The first passes place a cell from the neighbours placed so far, and on the first
# routed ECO that left 27 nets of the cone across the die where the signals cross it three times.
proc middle {values} {
  set values [lsort -integer $values]
  set count [llength $values]
  return [expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2}]
}
proc cone_length {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set total 0
  dict for {name net} $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    incr total [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
  return $total
}
set cone_insts [lrange $added_insts 0 end]
puts "eco: half-perimeter of the new cells' nets [format %.1f [expr {[cone_length $cone_insts] / 1000.0}]] um before refinement"
proc refine {insts passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $insts {
      lassign [neighbour_points $inst] xs ys
      if {[llength $xs] > 0} {
        $inst setLocation [middle $xs] [middle $ys]
      }
    }
  }
}
refine $added_insts 12
puts "eco: half-perimeter of the new cells' nets [format %.1f [expr {[cone_length $cone_insts] / 1000.0}]] um after refinement"

# Nearest copies of each signal that the cone reads
# The cone reads a signal at its source, a register's output or a port buffer's, while the base's
# repair has often carried it across the die through buffers already: the first routed ECO joined
# the neighbour's read data at the east pins to new gates at the west edge, and 22 such nets took
# 46 repeaters. Each new gate's input is therefore moved to the net of the signal's buffer tree
# (plain buffers of the base, which do not invert) that has a pin nearest the gate, twice, with
# refinement between. A buffer that fed only the old cones keeps the loads that it gains here, so
# the sweep below leaves it.
proc signal_root {net before} {
  while {1} {
    set upstream NULL
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]
          && [dict exists $before [$driver getName]]} {
        set upstream [[$driver findITerm A] getNet]
      }
    }
    if {$upstream eq "NULL" || [llength [$upstream getBTerms]] > 0} {
      return $net
    }
    set net $upstream
  }
}

proc buffer_tree {root before} {
  set tree [list $root]
  for {set k 0} {$k < [llength $tree]} {incr k} {
    foreach iterm [[lindex $tree $k] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && [dict exists $before [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $tree $output] < 0} {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}

proc nearest_copies {insts before pins_before} {
  set moved 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
          || ![dict exists $pins_before [$net getName]] || [[$iterm getMTerm] getName] in {CLK SE}} {
        continue
      }
      set best $net
      set best_distance ""
      foreach copy [buffer_tree [signal_root $net $before] $before] {
        foreach other [$copy getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          lassign [[$other getInst] getLocation] ox oy
          set distance [expr {abs($ox - $x) + abs($oy - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
          }
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  return $moved
}

foreach round {1 2} {
  set moved [nearest_copies [dict values $cone_names] $before $pins_before]
  refine $added_insts 6
  puts "eco: $moved cone inputs moved to a nearer copy of their signal, half-perimeter [format %.1f [expr {[cone_length $cone_insts] / 1000.0}]] um"
}

# The old cones are swept where nothing else reads them
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [boundary_master [$master getName]]
      || [$inst isDoNotTouch]} {
    return 0
  }
  return 1
}

set removed {}
while {[llength $released]} {
  set released [lassign $released net]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  if {![sweepable $driver]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set output_net [$iterm getNet]
      foreach other [$output_net getITerms] {
        if {![$other isOutputSignal]} {
          set live 1
        }
      }
      if {[llength [$output_net getBTerms]]} {
        set live 1
      }
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && ![$input_net isSpecial] && ![$iterm isOutputSignal]} {
      lappend inputs $input_net
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend released {*}$inputs
}
puts "eco: [llength $removed] cells of the old cones swept"
refine $added_insts 6
puts "eco: half-perimeter of the new cells' nets [format %.1f [expr {[cone_length $cone_insts] / 1000.0}]] um after the sweep"

# Port-to-port paths
# A path from an input port to an output port has a bound of its own (chain_pos to east_chain_pos,
# 300 ps in both modes), and the base met it with 3.9 ps to spare in shift at SS. A new gate on a
# net of such a path loads it: in run eco-rounds the XOR that reads chain_pos on its port
# buffer's net, 14 um away, made the path miss by 0.5 ps at sign-off. A new gate that reads such a
# net reads it through a buffer of its own, placed at the net's driver, so that the path sees one
# buffer's input.
set isolation_master [$db findMaster BUFx2_ASAP7_75t_R]
if {$isolation_master eq "NULL"} {
  error "no BUFx2_ASAP7_75t_R for the buffers on port-to-port paths"
}
proc port_path_net {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    return 0
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set from_port 0
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property $start is_port] && [get_property $start direction] eq "input"} {
      set from_port 1
    }
  }
  if {!$from_port} {
    return 0
  }
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    if {[get_property $end is_port] && [get_property $end direction] eq "output"} {
      return 1
    }
  }
  return 0
}
set isolated 0
set new_loads {}
foreach inst $cone_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || ![dict exists $pins_before [$net getName]]} {
      continue
    }
    dict lappend new_loads [$net getName] $iterm
  }
}
dict for {name iterms} $new_loads {
  set net [$block findNet $name]
  if {![port_path_net $net]} {
    continue
  }
  set buffer [odb::dbInst_create $block $isolation_master eco_isolation_$isolated]
  set output [odb::dbNet_create $block eco_isolated_$isolated]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
    }
  }
  $buffer setPlacementStatus PLACED
  lappend added_insts $buffer
  puts "eco: [llength $iterms] new loads on port-to-port net $name read it through [$buffer getName]"
  incr isolated
}
puts "eco: $isolated buffers on port-to-port paths"

# Each scan enable buffer starts at its flip-flop
foreach buffer $enable_buffers {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
    }
  }
}

# A site of padding on each side keeps the new cells, which gather where their cones meet, from
# packing so tight that the router finds no access to their neighbours' pins (DRT-1231 on the first
# ECO run)
foreach inst $added_insts {
  dpl::set_padding_inst $inst 1 1
}
legalize_changed $before
foreach inst $added_insts {
  dpl::set_padding_inst $inst 0 0
}

# Scan: each new flip-flop joins a shortest chain of its clock, so the chains stay within one
# flip-flop of each other, between the two neighbours whose detour it lengthens least. It takes
# the scan input of the later neighbour and feeds that neighbour's scan input. Every stage inverts.
proc read_chains {path} {
  set file [open $path]
  set chains {}
  foreach line [split [string trim [read $file]] \n] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) inversions (\d+)$} $line -> k clock length inversions]} {
      dict set chains $k [dict create clock $clock cells {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict set chains $k cells [linsert [dict get $chains $k cells] end $name]
    } else {
      error "$path: unparsed line: $line"
    }
  }
  close $file
  return $chains
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chains [read_chains $base/scan_chains.txt]
set chain_of {}
dict for {k chain} $chains {
  foreach name [dict get $chain cells] {
    dict set chain_of $name $k
  }
}
foreach cell $new_registers {
  set inst [find_inst $cell]
  set sibling [db_name [dict get $siblings $cell]]
  if {![dict exists $chain_of $sibling]} {
    error "$sibling is on no scan chain"
  }
  set clock [dict get $chains [dict get $chain_of $sibling] clock]
  set shortest ""
  dict for {k chain} $chains {
    set length [llength [dict get $chain cells]]
    if {[dict get $chain clock] eq $clock && ($shortest eq "" || $length < $shortest)} {
      set shortest $length
    }
  }
  set best_cost ""
  dict for {k chain} $chains {
    if {[dict get $chain clock] ne $clock || [llength [dict get $chain cells]] != $shortest} {
      continue
    }
    set names [dict get $chain cells]
    for {set i 0} {$i < [llength $names] - 1} {incr i} {
      set first [$block findInst [lindex $names $i]]
      set second [$block findInst [lindex $names $i+1]]
      set cost [expr {[distance $first $inst] + [distance $inst $second] - [distance $first $second]}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_chain $k
        set position $i
      }
    }
  }
  set names [dict get $chains $best_chain cells]
  set next [[$block findInst [lindex $names $position+1]] findITerm SI]
  set scan_net [$next getNet]
  $next disconnect
  [$inst findITerm SI] connect $scan_net
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block eco_net_$net_count]
    incr net_count
    [$inst findITerm QN] connect $output
  }
  $next connect $output
  dict set chains $best_chain cells [linsert $names $position+1 [$inst getName]]
  dict set chain_of [$inst getName] $best_chain
  puts "eco: [$inst getName] joins chain $best_chain after [lindex $names $position], [format %.1f [expr {$best_cost / 1000.0}]] um longer"
}
set listing [open $out/scan_chains.txt w]
dict for {k chain} $chains {
  set cells [dict get $chain cells]
  puts $listing "chain $k clock [dict get $chain clock] length [llength $cells] inversions [llength $cells]"
  foreach name $cells {
    puts $listing "  $name"
  }
}
close $listing

# Repeaters on the new nets
# The cone comes from the netlist before repair, and its nets that cross the die (the neighbour's
# read data from the east pins to cfg_rdata on the west edge) broke the slew limit by up to 584 ps
# in the first routed ECO. Every unchanged net is dont_touch here, so the repair works on the
# changed nets alone. Earlier cells cannot be dont_touch, since the resizer then cannot buffer in
# front of them as loads (RSZ-3006), so any earlier cell that it resizes gets its master back.
set pins_now [net_pins $block]
set kept_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_now $name]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN_PCT) \
  -cap_margin $::env(CAP_MARGIN_PCT)
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    $inst swapMaster [$db findMaster [lindex [dict get $before $name] 0]]
    incr restored
  }
}
puts "eco: $restored earlier cells resized by the repair got their masters back"
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [lsearch -exact $added_insts $inst] < 0} {
    lappend repair_insts $inst
    dpl::set_padding_inst $inst 1 1
  }
}
puts "eco: repair_design added [llength $repair_insts] cells"
legalize_changed $before
foreach inst $repair_insts {
  dpl::set_padding_inst $inst 0 0
}
report_check_types -max_slew -max_capacitance -violators

# What changed, and the nets to route again
set added 0
set moved 0
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list [[$inst getMaster] getName] [$inst getLocation]] ne $entry} {
    incr moved
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $before [$inst getName]]} {
    incr added
  }
}
set touched {}
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    error "the ECO changed the pins of port net $name, whose route it would take up with its piece to the port"
  }
}
destroy_wires $touched
set changes [list eco_cells_added $added eco_cells_removed [llength $removed] eco_cells_moved $moved \
  eco_flip_flops_added [llength $new_registers] eco_nets_rerouted [dict size $touched]]
puts "eco: $changes"
set file [open $out/eco_patch_cells.txt w]
foreach cell $new_registers {
  puts $file "added [db_name $cell]"
}
foreach name $removed {
  puts $file "removed $name"
}
close $file

write_db $out/eco_placed.odb

global_route -end_incremental -congestion_report_file $out/eco_patch_congestion.rpt
# ECO_ROUTE "held" routes the changed nets with the wires of every other net held (route_held).
# ECO_ROUTE "changed" routes the changed nets around the wires of all others (route_changed). On
# this ECO that never ended clean: after the router's stops on pins without access, 790 violations
# stayed after 64 iterations, most of them shorts between new nets on M6 and untouched wires, and
# 133 between untouched nets that the router had taken up (runs/eco-version2.rst). ECO_ROUTE
# "full" takes every signal wire away and routes the whole block again from its guides: the base's
# guides for unchanged nets and the incremental global route's for the changed ones. Placement and
# clock tree cells stay, every wire may move, and on this ECO the port path from chain_pos to
# east_chain_pos then lost 15 ps in shift mode.
if {$::env(ECO_ROUTE) eq "none"} {
  puts "eco: placed only, as ECO_ROUTE is none"
  exit
} elseif {$::env(ECO_ROUTE) eq "full"} {
  set signal_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signal_nets [$net getName] $net
    }
  }
  destroy_wires $signal_nets
  puts "eco: every signal wire taken away ([dict size $signal_nets] nets), full detailed route"
  detailed_route -output_drc $out/eco_patch_drc.rpt -save_guide_updates -verbose 1
} elseif {$::env(ECO_ROUTE) eq "held"} {
  # Every round of the route, the first too, runs in a session of its own (flow/eco_round.tcl), so
  # that a round that fails can be run again from its saved state without this session's netlist
  # work, and the router's memory is given back between rounds.
  set new_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $before [$inst getName]]} {
      lappend new_cells [$inst getName]
    }
  }
  # The first round also routes the nets that lost their wires in the incremental global route,
  # and the nets whose held wires would lie on a new cell
  set lost [nets_without_wires $touched]
  puts "eco: [dict size $lost] nets without wires after the incremental global route: [dict keys $lost]"
  set covering [nets_over_cells $new_cells [dict merge $touched $lost] $::env(ECO_CELL_MARGIN)]
  puts "eco: [dict size $covering] held nets lie on new cells"
  set more [dict merge $lost $covering]
  dict for {name net} $more {
    if {[llength [$net getBTerms]] > 0} {
      error "port net $name would be routed again, with its piece to the port"
    }
  }
  lappend changes eco_nets_without_wires [dict size $lost] eco_nets_on_new_cells [dict size $covering]
  write_round $out/eco_round.txt 1 $touched $more $new_cells
  write_db $out/eco_round.odb
  lappend changes eco_patch_minutes [expr {([clock seconds] - $started) / 60}]
  write_changes $out/eco_patch.rpt $changes
  exit
} elseif {$::env(ECO_ROUTE) eq "changed"} {
  set changes [concat $changes [route_changed $touched $out/eco_patch_drc.rpt all]]
} else {
  error "ECO_ROUTE is '$::env(ECO_ROUTE)', and only full, held, changed or none are known"
}
set violations [detailed_route_num_drvs]
lappend changes router_violations $violations
check_antennas
global_connect
check_placement -verbose
check_supplies
lappend changes eco_patch_minutes [expr {([clock seconds] - $started) / 60}]
write_changes $out/eco_patch.rpt $changes
if {$violations > 0} {
  error "$violations router violations are left, see $out/eco_patch_drc.rpt"
}
write_db $out/patched.odb
