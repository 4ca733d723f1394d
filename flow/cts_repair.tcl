# Timing repair against the built tree
source flow/load.tcl
source flow/report.tcl

# Port budgets count from the mean clock arrival at the registers, so the SDC is read again with the
# tree in place
set ::clock_tree_built 1
load_checkpoint $out/cts.odb
source flow/tree_constraints.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
read_constraints_again {estimate_parasitics -placement}

# SLVT is free from here on, within its share of the cells, and so are the kit's delay cells for
# hold: the east outputs hold until the abutted copy's late clock, over 150 ps at FF, which
# plain buffers would need about ten cells a bit for
unset_dont_use $::env(SLVT_CELLS)
unset_dont_use $::env(HOLD_CELLS)

# Slew, capacitance and fanout, then setup, then hold at both corners
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
east_output_budget 700
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -skip_gate_cloning
east_output_budget 550
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -corner ss -path_delay max -group_path_count 5 -format end
report_checks -corner ss -path_delay max -fields {slew cap fanout} -digits 1
report_checks -corner ff -path_delay min -fields {slew cap fanout} -digits 1
report_design_area
report_figures $out/cts_repair.rpt
report_clock_tree $out/cts_repair_clock.rpt

write_db $out/cts_repaired.odb
