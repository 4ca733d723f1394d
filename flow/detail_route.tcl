# Detailed route
source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint $out/global_route.odb

detailed_route -output_drc $out/route_drc.rpt -save_guide_updates -verbose 1

# The router's own count of what it left, and antennas
set violations [detailed_route_num_drvs]
puts "router_violations $violations"
check_antennas
set report [open $out/detail_route.rpt w]
puts $report "router_violations $violations"
close $report

write_db $out/routed.odb
