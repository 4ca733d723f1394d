# Timing ECO on the routed database, with new cells and a detailed route of the changed nets
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_checkpoint $out/filled.odb
source flow/tree_constraints.tcl
set block [ord::get_db_block]

# Extracted parasitics, one read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco_route_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/eco_route_before.spef
}
read_constraints_again {foreach corner {ss ff} {read_spef -corner $corner $out/eco_route_before.spef}}

# The fanout count of report_figures crashes unless report_check_types has run first
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures $out/eco_route_before.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format end
report_checks -corner ff -path_delay min -group_path_count 5 -format end

# Cells and connections before the repair, fillers aside
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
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
set pins_before [net_pins $block]

remove_fillers
global_route -start_incremental

# Nets that the repair changes are estimated from placement, all others keep their extracted
# parasitics. Estimates from the global routes stopped the repair (RSZ-0074), because the routes
# that the router rebuilds from the stored guides miss some pins.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out/eco_route_before.spef
}

# Setup, then hold at both corners
# Buffer removal is left out: on these parasitics it crashed the setup repair (signal 11 in
# estimateSlewsAfterBufferRemoval), and it would merge routed nets.
unset_dont_use $::env(SLVT_CELLS)
unset_dont_use $::env(HOLD_CELLS)
keep_east_hold 1
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -skip_gate_cloning -skip_buffer_removal
keep_east_hold 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS)

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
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

# What the repair changed
set added 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
    lappend moved $inst
  } elseif {[dict get $before $name] ne $now} {
    if {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
      incr resized
    }
    lappend moved $inst
  }
}
set removed 0
dict for {name cell} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Nets whose pins changed or moved lose their wires. A removed buffer leaves its loads on the
# net ahead of it, so nets are compared by their pins as well as by their cells.
set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $touched
set changes [list eco_cells_added $added eco_cells_resized $resized eco_cells_removed $removed \
  eco_nets_rerouted [dict size $touched]]
puts "eco: $changes"

# Global route of the changed nets, with congestion not allowed
global_route -end_incremental -congestion_report_file $out/eco_route_congestion.rpt

# Checkpoint for trying the detailed route alone
write_db $out/eco_route_global_route.odb

# Only the changed nets keep their guides, so that the router reads those alone (4,220 guides
# against 481,468 on the third run). The others' guides are kept here in case they have to be
# routed again.
set guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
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

# Detailed route of the changed nets, around the wires of all others
# The router can stop on a pin without an access point (DRT-1231) on a net that the repair left
# alone. The nets it names get their guides back and lose their wires, and it runs again.
proc nets_named {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regsub -all {[(),:'\"]} $text " "] {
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
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1} message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set stuck {}
  foreach line [split $messages\n$message "\n"] {
    if {[string match *DRT-1231* $line]} {
      set stuck [dict merge $stuck [nets_named $line]]
    }
  }
  if {$round == 3 || [dict size $stuck] == 0} {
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
  lappend changes eco_nets_stuck_round$round [dict size $stuck]
}
set violations [detailed_route_num_drvs]
lappend changes router_violations $violations
set report [open $out/eco_route_changes.rpt w]
foreach {name value} $changes {
  puts $report "$name $value"
  puts "$name $value"
}
close $report
if {$violations > 0} {
  error "$violations router violations are left, see $out/eco_route_drc.rpt"
}

# Fillers go in again in a session of their own (flow/fill.tcl), since filler_placement after
# remove_fillers in one session placed none on the threshold voltage ECO (runs/fifth-pass.rst)
global_connect
check_placement -verbose
check_supplies
write_db $out/eco_route_unfilled.odb

# Figures after the ECO, on fresh parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/eco_route.spef
}
read_constraints_again {foreach corner {ss ff} {read_spef -corner $corner $out/eco_route.spef}}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures $out/eco_route.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format end
report_checks -corner ff -path_delay min -group_path_count 5 -format end
