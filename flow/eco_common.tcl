# Wires and routes of the nets that an ECO changes

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set names {}
      foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      dict set pins [$net getName] [lsort $names]
    }
  }
  return $pins
}

# Detailed placement of new and resized cells, with every other cell locked where it stands.
# The argument gives each earlier cell's master and location by name.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc write_changes {file changes} {
  set report [open $file w]
  foreach {name value} $changes {
    puts $report "$name $value"
    puts "$name $value"
  }
  close $report
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# A net's global-route guides as a list that survives clearGuides, and their return
proc saved_guides {net} {
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $saved
}

proc restore_guides {net saved} {
  foreach guide $saved {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
}

# Nets that a router message names, by net or by instance pin. Words are split at white space,
# since a list split would drop the escapes of the bracketed names. Each named pin also brings the
# nets of the cells within reach of its own (a micrometre and a row for each unit), whose wires may
# block its access.
proc nets_named {text {reach 1}} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regexp -all -inline {\S+} [regsub -all {[(),:'\"]} $text " "]] {
    set word [string trimright $word .]
    set net [$block findNet $word]
    set slash [string last / $word]
    if {$net eq "NULL" && $slash > 0} {
      set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
        set nets [dict merge $nets [neighbour_nets $inst $reach]]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc neighbour_nets {inst reach} {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - 1000 * $reach}]
  set x2 [expr {[$box xMax] + 1000 * $reach}]
  set y1 [expr {[$box yMin] - [$box getDY] * $reach}]
  set y2 [expr {[$box yMax] + [$box getDY] * $reach}]
  set nets {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x1 || [$other_box xMin] > $x2 || [$other_box yMax] < $y1 || [$other_box yMin] > $y2} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Detailed route of the changed nets, around the wires of all others. With guides "changed", only
# the changed nets keep their guides, so that the router reads those alone (4,220 guides against
# 481,468 on the third run), and the others' are kept here. The router can stop on a pin without
# an access point (DRT-1231) on a net that the ECO left alone, and the nets it names then get
# their guides back, lose their wires, and it runs again. With guides "all", every net keeps its
# guides, so the router can route again any net that it takes up to clear a violation: on the
# functional ECO, nets without guides that it took up stopped it on three pins in turn. Returns
# the nets routed again after a stop.
proc route_changed {touched drc_report {keep changed}} {
  set block [ord::get_db_block]
  set guides {}
  foreach net [$block getNets] {
    if {$keep eq "all" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    dict set guides [$net getName] [saved_guides $net]
    $net clearGuides
  }
  set rounds {}
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set stuck {}
    foreach line [split $messages\n$message "\n"] {
      if {[string match *DRT-1231* $line]} {
        set stuck [dict merge $stuck [nets_named $line $round]]
      }
    }
    if {$round == 4 || [dict size $stuck] == 0} {
      error $message
    }
    puts "eco: router stopped on [dict keys $stuck], routed again"
    destroy_wires $stuck
    dict for {name net} $stuck {
      if {[dict exists $guides $name]} {
        restore_guides $net [dict get $guides $name]
      }
    }
    lappend rounds eco_nets_stuck_round$round [dict size $stuck]
  }
  return $rounds
}

# Wires of the nets that an ECO leaves alone, held while the changed nets are routed. The router
# may take up and route again any net that has wires of its own, and on this block it then left
# shorts between untouched nets. Each held net is made special, with its shapes as special wires
# that the router only routes around, and its own wire is detached and kept. release_wires puts
# every held net back as it was. Nets without a wire are held too, so that the router routes
# nothing but the changed nets. Held nets keep no guides, since the router stops on the guides of a
# special net (DRT-0218). Returns the held nets.
proc hold_wires {touched} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set held [hold_nets $nets]
  clear_access_points
  return $held
}

# The nets given, held as hold_wires holds them, with the count of shapes printed
proc hold_nets {nets} {
  set held {}
  set shapes 0
  dict for {name net} $nets {
    set wire [$net getWire]
    set swire NULL
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      set path [odb::dbWirePath]
      set item [odb::dbWirePathShape]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
          set shape [$item cget -shape]
          if {[$shape isVia]} {
            set point [$item cget -point]
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
              [$shape xMax] [$shape yMax] NONE
          }
          incr shapes
        }
      }
      $wire detach
    }
    set guides [saved_guides $net]
    $net clearGuides
    $net setSpecial
    dict set held [$net getName] [list $net $wire $swire $guides]
  }
  puts "eco: [dict size $held] nets held, $shapes shapes"
  return $held
}

# Access points stored by an earlier route
# With them in the database, the router crashed writing its own (signal 11 in
# dbITerm::setAccessPoint) once it had routed around held nets.
proc clear_access_points {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

proc release_wires {held} {
  dict for {name entry} $held {
    lassign $entry net wire swire guides
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    restore_guides $net $guides
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
}

# Untouched nets that the router's violation report names, next to a net that it routes. A
# violation between a routed net and a held one needs the held one routed again too.
proc nets_in_violations {drc_report routed} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $drc_report]
  set text [read $file]
  close $file
  foreach {line srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set names {}
    foreach word [regexp -all -inline {\S+} $srcs] {
      if {[string match net:* $word]} {
        lappend names [string range $word 4 end]
      }
    }
    set near 0
    foreach name $names {
      if {[dict exists $routed $name]} {
        set near 1
      }
    }
    if {!$near} {
      continue
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![dict exists $routed $name] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
  }
  return $nets
}

# Markers of the router's checker in a report that -output_drc or drt::check_drc wrote: one entry
# each, with its type, layer, box in database units and the nets that it names. Any other line
# stops the stage, since an unread line could hide a marker.
proc read_markers {path} {
  set units [[ord::get_db_block] getDefUnits]
  set markers {}
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    incr index
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^violation type: (.+)$} $line -> type]} {
      error "$path: unparsed line: $line"
    }
    set srcs [lindex $lines $index]
    set box [lindex $lines $index+1]
    incr index 2
    if {![regexp {^\s*srcs:(.*)$} $srcs -> sources]} {
      error "$path: no sources after '$line': $srcs"
    }
    set number {(-?[0-9.]+)}
    if {![regexp "^\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)\$" $box -> x1 y1 x2 y2 layer]} {
      error "$path: no box after '$line': $box"
    }
    set nets {}
    foreach word [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $word]} {
        lappend nets [string range $word 4 end]
      }
    }
    lappend markers [dict create type [string trim $type] layer $layer nets $nets \
      box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]]
  }
  return $markers
}

# Signal nets with two pins or more and no wire, outside those given. The incremental global route
# took the wires of nets whose pins the stage changed and then put back (port buffers' nets that
# the cone read before its inputs moved to nearer copies), and a held net without a wire is never
# routed: in run eco-rounds seven such nets stayed open through sign-off.
proc nets_without_wires {skip} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]
        || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    dict set nets [$net getName] $net
  }
  return $nets
}

# Nets outside those given whose wires lie on a new cell, on a layer that the cell's pins or
# obstructions use, within the margin in database units (on the lowest routing layer, on the cell
# itself: there the neighbours' pin access reaches to the cell's edge, 70 nets within 0.05 um in
# run eco-rounds against 9 on the cells). The base routed over the free sites,
# and a new flip-flop there (SDFHx1 has pins and obstructions on M2 and V1) met held M2 wires:
# sign-off found two such shorts in run eco-rounds, which the router, with those nets held, did
# not report.
proc nets_over_cells {names skip margin} {
  set block [ord::get_db_block]
  set bottom [[[ord::get_db_tech] findRoutingLayer 1] getName]
  set bin 10000
  set bins {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no new cell $name in the database"
    }
    set master [$inst getMaster]
    set layers {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    set box [$inst getBBox]
    set entry [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [dict keys $layers] $name \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    lassign $entry x1 y1 x2 y2
    for {set gx [expr {$x1 / $bin}]} {$gx <= $x2 / $bin} {incr gx} {
      for {set gy [expr {$y1 / $bin}]} {$gy <= $y2 / $bin} {incr gy} {
        dict lappend bins $gx,$gy $entry
      }
    }
  }
  set nets {}
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set found ""
    while {$found eq "" && [$paths getNextPath $path]} {
      while {$found eq "" && [$paths getNextShape $item]} {
        set shape [$item cget -shape]
        set near {}
        for {set gx [expr {[$shape xMin] / $bin}]} {$gx <= [$shape xMax] / $bin} {incr gx} {
          for {set gy [expr {[$shape yMin] / $bin}]} {$gy <= [$shape yMax] / $bin} {incr gy} {
            if {[dict exists $bins $gx,$gy]} {
              lappend near {*}[dict get $bins $gx,$gy]
            }
          }
        }
        if {![llength $near]} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set shape_layers {}
          foreach box [$via getBoxes] {
            lappend shape_layers [[$box getTechLayer] getName]
          }
        } else {
          set shape_layers [list [[$shape getTechLayer] getName]]
        }
        foreach entry $near {
          lassign $entry x1 y1 x2 y2 layers cell outline
          foreach layer $shape_layers {
            if {$layer ni $layers} {
              continue
            }
            if {$layer eq $bottom} {
              lassign $outline x1 y1 x2 y2
            }
            if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
              set found "$cell on $layer"
            }
          }
        }
      }
    }
    if {$found ne ""} {
      dict set nets [$net getName] $net
      puts "eco: held net [$net getName] lies on new cell $found"
    }
  }
  return $nets
}

# The checker works in tiles of seven global-route cells, and it reports false markers on their
# edges: on a small routed block it gave a corner spacing across one such edge and a metal spacing
# against another, and neither came back in a box centred on it. A marker within 0.1 um of a tile
# edge is therefore checked again in a box of its own, and counts only if it comes back.
proc near_tile_edge {box} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "no global-route grid in the database, so the checker's tiles are unknown"
  }
  set margin [expr {[[ord::get_db_block] getDefUnits] / 10}]
  lassign $box x1 y1 x2 y2
  foreach {lines low high} [list [$grid getGridX] $x1 $x2 [$grid getGridY] $y1 $y2] {
    for {set k 0} {$k < [llength $lines]} {incr k 7} {
      set edge [lindex $lines $k]
      if {$edge >= $low - $margin && $edge <= $high + $margin} {
        return 1
      }
    }
  }
  return 0
}

# Boxes around the new cells for the checker: cells within 20 um of each other share a box, which
# reaches 3 um past them
proc new_cell_boxes {names} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set link [expr {20 * $units}]
  set pad [expr {3 * $units}]
  set boxes {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no new cell $name in the database"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Merge until no two boxes come within the link distance
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set joined 0
      for {set k 0} {$k < [llength $result]} {incr k} {
        lassign [lindex $result $k] a1 b1 a2 b2
        if {$x1 <= $a2 + $link && $a1 <= $x2 + $link && $y1 <= $b2 + $link && $b1 <= $y2 + $link} {
          lset result $k [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  set die [$block getDieArea]
  return [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    list [expr {max($x1 - $pad, [$die xMin])}] [expr {max($y1 - $pad, [$die yMin])}] \
      [expr {min($x2 + $pad, [$die xMax])}] [expr {min($y2 + $pad, [$die yMax])}]
  }]
}

# The router's checker in boxes around the new cells (new_cell_boxes), after the held wires are
# released, so that every net is an ordinary one again. Over the whole die, in the session of the
# route, it passed 47 GB and was stopped by the kernel on the second ECO run. The router does not see every rule against a held net's special wires: the
# first held-wire ECO routed with no violation left, and sign-off then found 45 corner spacings and
# 5 shorts next to the new cells. Markers that name a routed net count, and each untouched net that
# they name is taken up in the next round. Markers between untouched nets alone were left by the
# base route, whose wires did not move and which passed sign-off's routing check, and are counted
# apart. Returns the count of markers that
# count and the untouched nets that they name.
proc check_routed {routed report boxes} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set count 0
  foreach box $boxes {
    drt::check_drc -output_file $report.[incr count] -box $box
    foreach marker [read_markers $report.$count] {
      set key [list [dict get $marker type] [dict get $marker layer] [dict get $marker box]]
      if {![dict exists $seen $key]} {
        dict set seen $key 1
        lappend found $marker
      }
    }
  }
  set counted {}
  set apart 0
  set rechecked 0
  foreach marker $found {
    set ours 0
    foreach name [dict get $marker nets] {
      if {[dict exists $routed $name]} {
        set ours 1
      }
    }
    if {!$ours} {
      incr apart
      continue
    }
    if {[near_tile_edge [dict get $marker box]]} {
      lassign [dict get $marker box] x1 y1 x2 y2
      set reach 2000
      set again $report.recheck
      drt::check_drc -output_file $again -box [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
        [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
      incr rechecked
      set back 0
      foreach other [read_markers $again] {
        if {[dict get $other type] eq [dict get $marker type] && [dict get $other layer] eq [dict get $marker layer]
            && [dict get $other box] eq [dict get $marker box]} {
          set back 1
        }
      }
      file delete $again
      if {!$back} {
        continue
      }
    }
    lappend counted $marker
  }
  set nets {}
  foreach marker $counted {
    puts "eco: checker: [dict get $marker type] on [dict get $marker layer] at [dict get $marker box] ([dict get $marker nets])"
    foreach name [dict get $marker nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![dict exists $routed $name] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
  }
  puts "eco: checker: [llength $boxes] boxes, [llength $found] markers, [llength $counted] counted at routed nets, $apart between untouched nets alone, $rechecked checked again at a tile edge"
  return [list [llength $counted] $nets]
}

# One round of the detailed route with the wires of every other net held (hold_wires). The nets in
# "routed" are routed, and so are those in "more", untouched nets that an earlier round named in a
# violation against a routed net. Each round runs in a session of its own: in a second round in
# the same session the router had no access points for the pins of nets that it had held, and
# stopped (DRT-0218, a guide not connected to the design). Returns the router's violations and
# the untouched nets that it names, which a round that stops on a pin without access (DRT-1231)
# gives as -1.
proc route_held_round {routed more drc_report new_cells} {
  set block [ord::get_db_block]
  destroy_wires [dict merge $routed $more]

  # Guides of the nets taken up
  # One a layer from M1 to M4 over the net's pins, 1.5 um around, since the stored guides of such a
  # net stopped the router too
  set tech [[ord::get_db] getTech]
  dict for {name net} $more {
    $net clearGuides
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    foreach layer_name {M1 M2 M3 M4} {
      set layer [$tech findLayer $layer_name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {[lindex $xs 0] - 1500}] \
        [expr {[lindex $ys 0] - 1500}] [expr {[lindex $xs end] + 1500}] [expr {[lindex $ys end] + 1500}]] 0
    }
  }

  set routed [dict merge $routed $more]
  set held [hold_wires $routed]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1} message]
  set messages [utl::teeStringEnd]
  release_wires $held
  set next {}
  if {$failed} {
    foreach line [split $messages\n$message "\n"] {
      if {[string match *DRT-1231* $line]} {
        set next [dict merge $next [nets_named $line 1]]
      }
    }
    if {[dict size $next] == 0} {
      error $message
    }
    set violations -1
  } else {
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
      set next [nets_in_violations $drc_report $routed]
    }
    lassign [check_routed $routed [file rootname $drc_report]_check.rpt [new_cell_boxes $new_cells]] checked named
    puts "eco: router violations $violations, checker markers at routed nets $checked"
    incr violations $checked
    set next [dict merge $next $named]
  }
  # A net left without a wire is open, whatever the router counts
  set open [nets_without_wires {}]
  if {[dict size $open] > 0} {
    puts "eco: [dict size $open] nets without wires after the round: [dict keys $open]"
    if {$violations >= 0} {
      incr violations [dict size $open]
    }
    set next [dict merge $next $open]
  }
  foreach name [dict keys $next] {
    if {[dict exists $routed $name]} {
      dict unset next $name
    }
  }
  return [list $violations $next]
}

# The state between rounds: the round that comes next, the nets routed so far and those to take up
proc write_round {path round routed more new_cells {last 0}} {
  set file [open $path w]
  puts $file "round $round"
  if {$last} {
    puts $file "last 1"
  }
  foreach name [dict keys $routed] {
    puts $file "routed $name"
  }
  foreach name [dict keys $more] {
    puts $file "more $name"
  }
  foreach name $new_cells {
    puts $file "new $name"
  }
  close $file
}

proc read_round {path} {
  set block [ord::get_db_block]
  set state [dict create round 0 routed {} more {} new {} last 0]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![regexp {^(round|last|routed|more|new) (.+)$} $line -> key value]} {
      error "$path: unparsed line: $line"
    }
    if {$key in {round last}} {
      dict set state $key $value
      continue
    }
    if {$key eq "new"} {
      dict lappend state new $value
      continue
    }
    set net [$block findNet $value]
    if {$net eq "NULL"} {
      error "$path: no net $value"
    }
    set nets [dict get $state $key]
    dict set nets $value $net
    dict set state $key $nets
  }
  close $file
  return $state
}

# After a held round: another held round within the budget, or the last round once the held
# rounds are clean or their number is reached. The last round takes up what the router names, so
# it can also end a held round's violations: on run eco-rounds' layout it ended 105 in a trial.
proc after_round {out round routed violations more budget new_cells held_rounds} {
  if {$violations == 0 || $round >= $held_rounds} {
    puts "eco: round $round leaves $violations violations, and round [expr {$round + 1}] routes the whole design (flow/eco_last.tcl)"
    write_round $out/eco_round.txt [expr {$round + 1}] $routed {} $new_cells 1
    write_db $out/eco_round.odb
    return again
  }
  set total [expr {[dict size $routed] + [dict size $more]}]
  if {[dict size $more] == 0 || $total > $budget || $round >= 6} {
    file delete $out/eco_round.txt
    error "round $round of the route leaves $violations violations ($out/eco_patch_drc.rpt); [dict size $more] more nets would make $total (budget $budget)"
  }
  puts "eco: round $round leaves $violations violations, and round [expr {$round + 1}] takes up [dict keys $more]"
  write_round $out/eco_round.txt [expr {$round + 1}] $routed $more $new_cells
  write_db $out/eco_round.odb
  return again
}

proc append_changes {file changes} {
  set report [open $file a]
  foreach {name value} $changes {
    puts $report "$name $value"
    puts "$name $value"
  }
  close $report
}
