# Timing ECO on the routed database
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_checkpoint $out/filled.odb
source flow/tree_constraints.tcl
set block [ord::get_db_block]

# Extracted parasitics, one read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/eco_before.spef
}
read_constraints_again {foreach corner {ss ff} {read_spef -corner $corner $out/eco_before.spef}}

# The fanout count of report_figures crashes unless report_check_types has run first
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures $out/eco_before.rpt

# Cells and connections before the repair, to find what it adds, resizes, moves or reconnects
set before {}
foreach inst [$block getInsts] {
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
unset_dont_use $::env(SLVT_CELLS)
unset_dont_use $::env(HOLD_CELLS)
keep_east_hold 1
repair_design
repair_timing -setup -skip_gate_cloning
keep_east_hold 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# Only new and resized cells move: the others are locked while the placer legalizes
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

# Wires of every net whose pins changed or moved are routed again. A removed buffer leaves its
# loads unchanged on the net ahead of it, so nets are compared by their pins as well.
set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# Detailed route
# The router can stop on a pin without an access point (DRT-1231), on a net that the repair left
# alone. The wires of the nets it names are then destroyed as well, and it runs again.
proc nets_named {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regsub -all {[(),:]} $text " "] {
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
  set failed [catch {detailed_route -output_drc $out/eco_drc.rpt -verbose 1} message]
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
  dict for {name net} $stuck {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set violations [detailed_route_num_drvs]
puts "router_violations $violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
write_db $out/eco.odb

# Figures after the ECO, on fresh parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/eco.spef
}
read_constraints_again {foreach corner {ss ff} {read_spef -corner $corner $out/eco.spef}}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures $out/eco.rpt
