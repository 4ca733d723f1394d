# Placement repair and legalization
source flow/load.tcl
load_checkpoint $out/stitched.odb
estimate_parasitics -placement

# Every switching port gets its own buffer
buffer_ports -inputs -outputs

# Slew, capacitance and fanout first, then setup at SS. Hold waits for the clock tree.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_gate_cloning

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies and constraints of the placed design
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constraints

# Figures of the placed design
set report [open $out/place.rpt w]
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $report "placed_cells $cells"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $report "setup_wns_ss_ps [format %.1f [sta::worst_slack -corner ss -max]]"
puts $report "setup_tns_ss_ps [format %.1f [sta::total_negative_slack -corner ss -max]]"
puts $report "hold_wns_ff_ps [format %.1f [sta::worst_slack -corner ff -min]]"
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
close $report
report_design_area
report_tns -digits 1
report_wns -digits 1
report_checks -corner ss -path_delay max -group_path_count 5 -format end
report_checks -corner ss -path_delay max -fields {slew cap fanout} -digits 1

write_def $out/placed.def
write_db $out/placed.odb
