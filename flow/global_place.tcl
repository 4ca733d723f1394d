# Global placement
source flow/load.tcl
load_checkpoint $out/scan.odb

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

write_db $out/global_place.odb
