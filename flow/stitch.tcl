# Scan chains stitched by location after global placement
source flow/load.tcl
load_checkpoint $out/global_place.odb
set block [ord::get_db_block]

# East buffer control beside its readies
# Each east ready arrives about 700 ps into the cycle, but the placer pulls the logic and
# registers that it reaches toward the west side, where the pushes and the west readies are, which
# cost 60 to 90 ps of wire. Every cell from an east ready up to the first register or clock gate
# is moved next to its pin before the chains are ordered, and the next stage legalizes them.
proc ready_cone {net} {
  set cone {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $cone]
}

set core [$block getCoreArea]
foreach name {east_win_ready east_org_ready east_dsc_ready} {
  set bterm [$block findBTerm $name]
  set cone [ready_cone [$bterm getNet]]
  if {[llength $cone] == 0 || [llength $cone] > 400} {
    error "$name reaches [llength $cone] cells before a register"
  }
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set x [expr {[$core xMax] - 8000}]
  set column 0
  foreach inst $cone {
    $inst setLocation [expr {$x - ($column % 8) * 1000}] [expr {$pin_y + ($column / 8 - 2) * 1080}]
    incr column
  }
  puts "east control: [llength $cone] cells moved beside $name"
}

# Clock domains
# A flip-flop belongs to the clock port that its CLK pin reaches back to, through clock gates and
# buffers.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_root [[$driver findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      return [clock_root [[$driver findITerm A] getNet]]
    }
    error "clock net [$net getName] is driven by [$driver getName] ($master)"
  }
  error "clock net [$net getName] has no driver"
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

# Synchronizer first stages
# A flip-flop whose D comes from an input pin or from a flip-flop of the other clock, through
# buffers at most, is the first stage of a synchronizer, and no chain may end on one.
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

dict for {domain insts} $domains {
  foreach inst $insts {
    set domain_of($inst) $domain
  }
}
set first_stages {}
foreach inst [array names domain_of] {
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source eq "port" || ($source ne "" && $domain_of($source) ne $domain_of($inst))} {
    lappend first_stages $inst
  }
}

# Chain order
# A clock's flip-flops are cut into equal vertical strips, one chain each, so chains differ by
# one flip-flop at most. Each chain runs north through the west half of its strip and back south
# through the east half, so it starts and ends near the scan pins on the south edge.
proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}
proc y_of {inst} {
  return [lindex [$inst getLocation] 1]
}
proc by_x {a b} {
  return [expr {[x_of $a] - [x_of $b]}]
}
proc by_y {a b} {
  return [expr {[y_of $a] - [y_of $b]}]
}
proc make_chains {insts count} {
  set sorted [lsort -command by_x $insts]
  set total [llength $sorted]
  set chains {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set size [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    set strip [lrange $sorted $start [expr {$start + $size - 1}]]
    set half [expr {$size / 2}]
    set north [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -decreasing -command by_y [lrange $strip $half end]]
    lappend chains [concat $north $south]
    incr start $size
  }
  return $chains
}

set chains {}
foreach {domain count} [list clk $::env(SCAN_CHAINS_CLK) cfg_clk $::env(SCAN_CHAINS_CFG)] {
  foreach chain [make_chains [dict get $domains $domain] $count] {
    set j [expr {[llength $chain] - 1}]
    while {[lindex $chain $j] in $first_stages} {
      incr j -1
    }
    set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
    lappend chains [list $domain $chain]
  }
}
if {[llength $chains] != 9 || [dict size $domains] != 2} {
  error "expected nine chains on clk and cfg_clk, found [dict keys $domains]"
}

# The RTL holds each scan output low with a tie cell, through a buffer where outputs shared it
proc release_tie {port} {
  set port_net [$port getNet]
  set net $port_net
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads} {
      break
    }
    set master [[$driver getMaster] getName]
    set next NULL
    if {[string match BUF* $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {![string match TIELO* $master]} {
      error "[$port getName] is driven by [$driver getName] ($master), not a tie"
    }
    odb::dbInst_destroy $driver
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
    set net $next
  }
  $port disconnect
  odb::dbNet_destroy $port_net
}

# Stitching
# scan_in[k] feeds the first SI of chain k, and each QN the next SI. SDFH drives the inverse of
# what it stores, so every stage inverts. scan_out must stay low in functional operation, so the
# last QN reaches scan_out[k] through an AND with scan_en, which takes the place of the tie cell.
# The gate is put at its port and legalized in the next stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set listing [open $out/scan_chains.txt w]
set k 0
foreach entry $chains {
  lassign $entry domain chain
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$k\]"]
  release_tie $port
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$k]
  set port_net [odb::dbNet_create $block "scan_out\[$k\]"]
  if {$port_net eq "NULL"} {
    error "net scan_out\[$k\] is still in use"
  }
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $port_net
  $port connect $port_net
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
  $gate setLocation $x [$core yMin]
  $gate setPlacementStatus PLACED
  puts $listing "chain $k clock $domain length [llength $chain] inversions [llength $chain]"
  foreach inst $chain {
    puts $listing "  [$inst getName]"
  }
  incr k
}
close $listing

estimate_parasitics -placement
check_constraints

write_db $out/stitched.odb
