# Final database, DEF, netlist and parasitics
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_checkpoint $out/$::env(FINAL_SOURCE).odb
source flow/tree_constraints.tcl

# The database and DEF are written before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Extracted timing, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}
read_constraints_again {foreach corner {ss ff} {read_spef -corner $corner $out/final.spef}}

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -corner ss -path_delay max -group_path_count 5 -format end
report_checks -corner ss -path_delay max -fields {slew cap fanout} -digits 1
report_checks -corner ff -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_figures $out/final.rpt
report_clock_tree $out/final_clock.rpt
