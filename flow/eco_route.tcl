# Timing ECO on the routed database, with new cells and a detailed route of the changed nets
source flow/load.tcl
source flow/report.tcl
source flow/eco_common.tcl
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
legalize_changed $before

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
destroy_wires $touched
set changes [list eco_cells_added $added eco_cells_resized $resized eco_cells_removed $removed \
  eco_nets_rerouted [dict size $touched]]
puts "eco: $changes"

# Global route of the changed nets, with congestion not allowed
global_route -end_incremental -congestion_report_file $out/eco_route_congestion.rpt

# Checkpoint for trying the detailed route alone
write_db $out/eco_route_global_route.odb

set changes [concat $changes [route_changed $touched $out/eco_route_drc.rpt]]
set violations [detailed_route_num_drvs]
lappend changes router_violations $violations
write_changes $out/eco_route_changes.rpt $changes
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
