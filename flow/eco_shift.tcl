# Threshold voltage ECO of the functional ECO's layout in shift mode
# flow/eco.tcl times the flow's constraints, which are the functional mode's. The port-to-port
# paths have the same 300 ps bound in both modes, but shift loads every output with 10 fF, and in
# run eco-last-round chain_pos to east_chain_pos missed it by 0.8 ps in shift at SS while func met.
# Here cells on shift paths within the setup margin go faster, a step at a time (RVT to LVT, then
# LVT to SLVT), where the path gains. Only cells whose every start point is an input whose hold both modes
# cut (SHIFT_SWAP_STARTS) are touched, so that no hold check gets shorter.
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(SHIFT_SDC)
load_checkpoint $out/eco.odb
source flow/tree_constraints.tcl
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco_shift_before.spef
set parasitics {foreach corner {ss ff} {read_spef -corner $corner $out/eco_shift_before.spef}}
eval $parasitics
read_constraints_again $parasitics
# The flow leaves scan_en free (flow/load.tcl); here it is held as the shift mode's constraints hold
# it, so that the paths are the ones that sign-off times in that mode
set_case_analysis 1 [get_ports scan_en]
unset_dont_use $::env(SLVT_CELLS)

# The faster flavour of a cell in one step, or NULL
proc faster {master from to} {
  if {![string match *$from $master]} {
    return NULL
  }
  return [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
}

set starts {}
foreach name $::env(SHIFT_SWAP_STARTS) {
  lappend starts [get_full_name [get_ports $name]]
}
proc only_from_starts {pin starts} {
  set found 0
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[get_full_name $start] ni $starts} {
      return 0
    }
    set found 1
  }
  return $found
}

set margin $::env(CTS_SETUP_MARGIN_PS)
set report [open $out/eco_shift.rpt w]
set line "shift_setup_worst_ss_ps_before [format %.1f [sta::worst_slack -corner ss -max]]"
puts $report $line
puts $line
report_checks -corner ss -path_delay max -group_path_count 5 -format end

global_route -start_incremental
set ends {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin] {
  lappend ends [[$end vertex] pin]
}
set swaps {}
# Every path gets the RVT to LVT step first, and SLVT only where that is not enough, since the
# share of SLVT cells is bounded
foreach {from to} {_R _L _L _SL} {
  foreach end_pin $ends {
    if {[get_property $end_pin slack_max] >= $margin} {
      continue
    }
    set pins {}
    foreach point [get_property [lindex [find_timing_paths -to $end_pin -path_delay max] 0] points] {
      lappend pins [get_property $point pin]
    }
    foreach pin [lreverse $pins] {
      if {[get_property $end_pin slack_max] >= $margin} {
        break
      }
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" || ![only_from_starts $pin $starts]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      set master [$db_inst getMaster]
      set candidate [faster [$master getName] $from $to]
      if {$candidate eq "NULL"} {
        continue
      }
      set before [get_property $end_pin slack_max]
      $db_inst swapMaster $candidate
      if {[get_property $end_pin slack_max] > $before} {
        dict set swaps [$db_inst getName] [$candidate getName]
        puts "eco: [$db_inst getName] [$master getName] -> [$candidate getName]:\
          [get_full_name $end_pin] [format %.1f $before] -> [format %.1f [get_property $end_pin slack_max]] ps"
      } else {
        $db_inst swapMaster $master
      }
    }
  }
}
set left {}
foreach end_pin $ends {
  if {[get_property $end_pin slack_max] < 0} {
    lappend left [get_full_name $end_pin]
  }
}
sta::delays_invalid
foreach corner {ss ff} {
  set line "shift_setup_worst_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -max]]"
  puts $report $line
  puts $line
}
puts $report "shift_cells_faster [dict size $swaps]"
puts $report "shift_setup_endpoints_negative [llength $left]"
close $report
puts "eco: [dict size $swaps] cells made faster for shift setup, [llength $left] endpoints left negative: $left"
report_checks -corner ss -path_delay max -group_path_count 5 -format end

set file [open $out/eco_shift_swaps.txt w]
dict for {name master} $swaps {
  puts $file "$name $master"
}
close $file
