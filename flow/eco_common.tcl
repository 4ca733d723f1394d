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
    set saved {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set guides [$net getName] $saved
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
        foreach guide [dict get $guides $name] {
          lassign $guide layer via_layer x1 y1 x2 y2 congested
          odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
        }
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
# special net (DRT-0218). Returns the held nets, with the count of shapes in the last entry.
proc hold_wires {touched} {
  set block [ord::get_db_block]
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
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
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $net clearGuides
    $net setSpecial
    dict set held [$net getName] [list $net $wire $swire $guides]
  }
  # Access points stored by the base's route
  # With them in the database, the router crashed writing its own (signal 11 in
  # dbITerm::setAccessPoint) once it had routed around held nets.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  puts "eco: [dict size $held] nets held, $shapes shapes"
  return $held
}

proc release_wires {held} {
  dict for {name entry} $held {
    lassign $entry net wire swire guides
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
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

# One round of the detailed route with the wires of every other net held (hold_wires). The nets in
# "routed" are routed, and so are those in "more", untouched nets that an earlier round named in a
# violation against a routed net. Each round runs in a session of its own: in a second round in
# the same session the router had no access points for the pins of nets that it had held, and
# stopped (DRT-0218, a guide not connected to the design). Returns the router's violations and
# the untouched nets that it names, which a round that stops on a pin without access (DRT-1231)
# gives as -1.
proc route_held_round {routed more drc_report} {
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
  }
  foreach name [dict keys $next] {
    if {[dict exists $routed $name]} {
      dict unset next $name
    }
  }
  return [list $violations $next]
}

# The state between rounds: the round that comes next, the nets routed so far and those to take up
proc write_round {path round routed more} {
  set file [open $path w]
  puts $file "round $round"
  foreach name [dict keys $routed] {
    puts $file "routed $name"
  }
  foreach name [dict keys $more] {
    puts $file "more $name"
  }
  close $file
}

proc read_round {path} {
  set block [ord::get_db_block]
  set state [dict create round 0 routed {} more {}]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![regexp {^(round|routed|more) (.+)$} $line -> key value]} {
      error "$path: unparsed line: $line"
    }
    if {$key eq "round"} {
      dict set state round $value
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

# After a round: done, another round within the budget, or a stop
proc after_round {out round routed violations more budget} {
  if {$violations == 0} {
    file delete $out/eco_round.txt
    return done
  }
  set total [expr {[dict size $routed] + [dict size $more]}]
  if {[dict size $more] == 0 || $total > $budget || $round >= 4} {
    file delete $out/eco_round.txt
    error "round $round of the route leaves $violations violations ($out/eco_patch_drc.rpt); [dict size $more] more nets would make $total (budget $budget)"
  }
  puts "eco: round $round leaves $violations violations, and round [expr {$round + 1}] takes up [dict keys $more]"
  write_round $out/eco_round.txt [expr {$round + 1}] $routed $more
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
