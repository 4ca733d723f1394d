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
report_wns -digits 1
report_worst_slack -min -digits 1

# Cells before the repair, to find what it adds, resizes or moves
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
unset_dont_use $::env(SLVT_CELLS)
unset_dont_use $::env(HOLD_CELLS)
repair_design
east_output_budget 700
repair_timing -setup -skip_gate_cloning
east_output_budget 550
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

# Wires of every net whose pins changed or moved are routed again
set touched {}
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
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
puts "router_violations [detailed_route_num_drvs]"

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
report_figures $out/eco.rpt
