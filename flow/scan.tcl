# Scan flip-flops in place of the plain ones
source flow/load.tcl
load_checkpoint $out/pdn.odb

# Every DFFHQNxN becomes the SDFHxN of the same Vt, keeping D, CLK and QN. Both store the inverse
# of D and drive it on QN, so the function is unchanged. SE goes to scan_en; SI is joined when the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] {DFFHQNx}]
set area_before 0
set area_after 0
foreach entry $flops {
  lassign $entry inst master_name
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set area_before [expr {$area_before + [[$inst getMaster] getArea]}]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set area_after [expr {$area_after + [$scan_master getArea]}]
}

# No flip-flop may stay out of scan
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DLL* $master_name] || [string match DHL* $master_name]} {
    error "[$inst getName] ($master_name) has no scan version"
  }
}

set dbu [$block getDbUnitsPerMicron]
set report [open $out/scan.rpt w]
puts $report "scan_flops [llength $flops]"
puts $report "added_area_um2 [format %.1f [expr {double($area_after - $area_before) / $dbu / $dbu}]]"
close $report
check_supplies

write_db $out/scan.odb
