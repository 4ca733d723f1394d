# Floorplan and scan targets held against the placed design and the flow's settings
set input $::env(OUT)/placed.odb
if {[info exists ::env(CHECK_INPUT)]} {
  set input $::env(CHECK_INPUT)
}
if {[file extension $input] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
puts "checking $input"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL [uplevel 1 [list subst $message]]"
    incr ::failures
  }
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Settings
expect {$::env(DIE_WIDTH) == 232.2 && $::env(DIE_HEIGHT) == 116.1} {die is set to $::env(DIE_WIDTH) by $::env(DIE_HEIGHT) um, not the frozen 232.2 by 116.1 um}
expect {$::env(MAX_ROUTING_LAYER) eq "M7"} {signals may reach $::env(MAX_ROUTING_LAYER), not only M1 to M7}
expect {$::env(SCAN_CHAINS_CLK) == 8 && $::env(SCAN_CHAINS_CFG) == 1} {scan chains are set to $::env(SCAN_CHAINS_CLK) and $::env(SCAN_CHAINS_CFG)}

# Outline, twice as wide as high, a whole number of chip grid pitches wide
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
expect {$width == 2 * $height} {die is [um $width] by [um $height] um, not 2:1}
set pitch [expr {round($::env(CHIP_GRID_PITCH) * $dbu)}]
expect {$width % $pitch == 0} {die width [um $width] um is not a whole number of [um $pitch] um pitches}

# Utilization, macros included: near 56% at the floorplan on the frozen outline, and room left for the clock tree and hold buffers once placed
set report [open $::env(OUT)/floorplan.rpt]
regexp {utilization_pct ([\d.]+)} [read $report] -> starting
close $report
set area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getArea]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set placed [expr {100.0 * $area / [$core area]}]
expect {abs($starting - 56) <= 1.5} {starting utilization is $starting%}
expect {$placed <= 70} {placed utilization is [format %.1f $placed]%}
puts "utilization: starting $starting%, placed [format %.1f $placed]%"

# SRAMs by region, with their pins towards their logic
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc pin_side {inst} {
  set pin [[$inst findITerm clk] getBBox]
  return [expr {([$pin xMin] + [$pin xMax]) / 2 > [centre_x $inst] ? "east" : "west"}]
}
set order {}
foreach name {u_win_l0_b0 u_win_l0_b1 u_original u_win_l1_b0 u_win_l1_b1} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $name.*]
  expect {[llength $found] == 1} {SRAM $name: found $found}
  if {[llength $found] != 1} {
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  lappend order [centre_x $inst]
  set want [expr {[string match *_b1 $name] ? "west" : "east"}]
  expect {[pin_side $inst] eq $want} {$name has its pins on the [pin_side $inst] side, not $want}
  set box [$inst getBBox]
  if {[string match u_win* $name]} {
    set off [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$core yMin] + [$core yMax]) / 2)}]
    expect {$off <= 0.3 * $dbu} {$name is [um $off] um off the middle of the core}
  } else {
    set off [expr {[$box yMin] - [$core yMin]}]
    expect {$off >= 0 && $off < 0.27 * $dbu} {$name is [um $off] um off the south edge of the core}
  }
}
expect {$order eq [lsort -integer $order]} {SRAMs are not in the order of the region table}

# Keep-outs around the SRAMs
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
expect {[llength $intruders] == 0} {[llength $intruders] cells inside an SRAM's keep-out, such as [lrange $intruders 0 2]}

# Pin sides and layers; every east pin on its west twin's track and layer
set track_offset [dict create M4 12 M5 12 M6 16]
set track_pitch [dict create M4 48 M5 48 M6 64]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  expect {[llength $pins] == 1} {pin $name has [llength $pins] shapes}
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  if {[regexp {^(res_)} $name]} {
    set want north
  } elseif {[regexp {^(scan_|test_mode)} $name]} {
    set want south
  } elseif {[string match east_* $name]} {
    set want east
  } else {
    set want west
  }
  expect {$side eq $want} {pin $name is on the $side side, not $want}
  if {$side in {west east}} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    expect {$layer in $::env(EDGE_PIN_LAYERS)} {pin $name is on $layer}
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    expect {$layer in {M5}} {pin $name is on $layer}
  }
  if {[dict exists $track_pitch $layer]} {
    set on_track [expr {($centre - [dict get $track_offset $layer] * $dbu / 1000) % ([dict get $track_pitch $layer] * $dbu / 1000) == 0}]
    expect {$on_track} {pin $name at [um $centre] um is off the $layer tracks}
  }
  dict set sides $name [list $side $layer $centre]
}
set twins 0
dict for {name place} $sides {
  lassign $place side layer centre
  if {$side ne "west"} {
    continue
  }
  if {![dict exists $sides east_$name]} {
    expect 0 {west pin $name has no east twin}
    continue
  }
  lassign [dict get $sides east_$name] twin_side twin_layer twin_centre
  expect {$twin_layer eq $layer && $twin_centre == $centre} \
    {east_$name is at [um $twin_centre] um on $twin_layer, off the track of $name at [um $centre] um on $layer}
  incr twins
}
set east [llength [lsearch -all [dict values $sides] {east *}]]
expect {$twins == $east} {$east east pins but $twins west twins}
puts "pins: $twins west and east pairs"

# Signals on M1 to M7 only
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
expect {[$block getMaxRoutingLayer] <= 7} {routing reaches [$max_layer getName]}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        expect 0 {net [$net getName] has wire on [[$shape getTechLayer] getName]}
        break
      }
    }
  }
}

# M8 and M9 carry only the supply, and the sign-off feed points are the ends of the M9 straps
set signoff [open signoff/smvd_power.toml]
set net ""
set listed {VDD {} VSS {}}
foreach line [split [read $signoff] "\n"] {
  if {[regexp {^sources\.(\w+) =} $line -> net]} {
    continue
  }
  if {$net ne "" && [regexp {"M9", ([\d.]+), ([\d.]+)} $line -> x y]} {
    dict lappend listed $net [format "%.3f %.3f" $x $y]
  } elseif {[string match {]*} $line]} {
    set net ""
  }
}
close $signoff
foreach name {VDD VSS} {
  set ends {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] < 8} {
        continue
      }
      if {[$layer getName] eq "M9"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set inset [expr {$::env(M89_STRAP_WIDTH) / 2}]
        lappend ends [format "%.3f %.3f" $x [expr {[um [$box yMin]] + $inset}]] [format "%.3f %.3f" $x [expr {[um [$box yMax]] - $inset}]]
      }
    }
  }
  expect {[lsort $ends] eq [lsort [dict get $listed $name]]} \
    {the $name feed points of the sign-off configuration are not the [llength $ends] ends of its M9 straps}
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
        expect 0 {signal net [$net getName] has special wiring on [[$box getTechLayer] getName]}
      }
    }
  }
}

# Scan chains: eight on clk balanced within one flip-flop and one on cfg_clk, every scan
# flip-flop on one of them, and none ending on a synchronizer's first stage
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      return [clock_root [[$driver findITerm $input] getNet]]
    }
  }
  return ""
}
# What drives a net through buffers: an input port, a scan flip-flop or other logic
proc source_of {net} {
  if {[llength [$net getBTerms]]} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match BUF* $master]} {
        return [source_of [[$driver findITerm A] getNet]]
      }
      return [expr {[string match SDFH* $master] ? $driver : ""}]
    }
  }
  return ""
}

# The next chain element: SI pins and scan outputs reached through buffers, inverters and the
# scan_en gates in front of the scan outputs
proc chain_step {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [$iterm getInst]
    } elseif {$pin eq "A" && ([regexp {^(BUF|INV)} $master] || [string match scan_out_gate_* [[$iterm getInst] getName]])} {
      set output [lindex [lsearch -all -inline -regexp [lmap term [[$iterm getInst] getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] .] 0]
      lappend found {*}[chain_step [$output getNet]]
    }
  }
  return $found
}
set on_chain 0
set lengths {}
for {set k 0} {$k < 9} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    set next [chain_step $net]
    if {[llength $next] != 1} {
      expect 0 {chain $k forks or stops after $length flip-flops: $next}
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      expect {$next eq "scan_out\[$k\]"} {chain $k ends on $next}
      break
    }
    incr length
    set last $next
    lappend clocks [clock_root [[$next findITerm CLK] getNet]]
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  expect {[llength $clocks] == 1} {chain $k mixes clocks $clocks}
  expect {$k < 8 ? $clocks eq "clk" : $clocks eq "cfg_clk"} {chain $k is on $clocks}
  if {$last ne ""} {
    set source [source_of [[$last findITerm D] getNet]]
    set first_stage [expr {$source eq "port" || ($source ne "" && [clock_root [[$source findITerm CLK] getNet]] ne $clocks)}]
    expect {!$first_stage} {chain $k ends on [$last getName], a synchronizer's first stage}
  }
  if {$k < 8} {
    lappend lengths $length
  }
  incr on_chain $length
}
set flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} {clk chains are $lengths long}
expect {$on_chain == $flops} {$on_chain of $flops scan flip-flops are on a chain}
puts "chains: $lengths on clk, [expr {$on_chain - [tcl::mathop::+ {*}$lengths]}] on cfg_clk"

if {$failures} {
  error "$failures floorplan or scan targets missed"
}
puts "floorplan and scan targets met"
