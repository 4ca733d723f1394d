# Global route
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_checkpoint $out/cts_repaired.odb
source flow/tree_constraints.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

unset_dont_use $::env(SLVT_CELLS)
unset_dont_use $::env(HOLD_CELLS)

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose

# Repair against routed parasitics
# Routed wires are longer than the placement estimate, so slew, setup and hold are repaired once
# more and the design is routed again. The incremental mode of the global router stopped inside
# this repair (GRT-0228, an edge usage of 65535), so the second route is a whole one. Slew and
# capacitance keep a margin for the detailed route's longer wires: the first routed run left 65
# pins over the slew limit, most of them the test-enable nets of the copied clock gates.
estimate_parasitics -global_routing
read_constraints_again {estimate_parasitics -global_routing}
report_wns -digits 1
report_worst_slack -min -digits 1
keep_east_hold 1
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -skip_gate_cloning
keep_east_hold 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS)
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $out/congestion_repair.rpt -verbose

# Hold once more on the routes that the detailed route will follow. The second route moved hold
# at FF by up to 12 ps (east_cfg_addr[2], from over 3.6 ps after the repair to -8.1 ps, run
# sixth-pass), and nothing repaired it after that. Only the nets that this repair changes are
# routed again, incrementally: a third whole route moved the clock routes once more, to 65 ps of
# skew at SS and hold at FF of -17.1 ps (runs/sixth-pass.rst).
estimate_parasitics -global_routing
read_constraints_again {estimate_parasitics -global_routing}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_hold.rpt

# ASAP7 has no antenna rules, so this reports nothing to repair
check_antennas

estimate_parasitics -global_routing
read_constraints_again {estimate_parasitics -global_routing}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -corner ss -path_delay max -group_path_count 5 -format end
report_checks -corner ss -path_delay max -fields {slew cap fanout} -digits 1
report_checks -corner ff -path_delay min -fields {slew cap fanout} -digits 1
report_design_area
report_figures $out/global_route.rpt
report_clock_tree $out/global_route_clock.rpt

write_db $out/global_route.odb
