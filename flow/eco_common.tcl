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
