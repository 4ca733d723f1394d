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
# hold: the east outputs hold until the forward delay plus 30 ps, 115 ps at FF, which plain
# buffers would need about ten cells a bit for
unset_dont_use $::env(SLVT_CELLS)
unset_dont_use $::env(HOLD_CELLS)

# Repeaters on long wires
# Before the east outputs' delay cells, which repair may not touch and the resizer cannot buffer in
# front of (RSZ-3006). The resizer's own length limit on this kit is 178 um.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN_PCT) \
  -cap_margin $::env(CAP_MARGIN_PCT)

# Hold delay of the east outputs
# Each east output must hold until 115 ps after the mean clock at FF and arrive by 420 ps at SS,
# so its path may be at most 2.3 times slower at SS than at FF. Hold repair put its delay cells
# anywhere on those paths, one after the port buffer, and missed both. A chain of delay cells
# therefore goes in front of each port buffer, beside it, where it drives no long wire, as long as
# the output's hold at FF needs and its setup at SS allows. The chain and the port buffer are
# SLVT, whose delay grows least at SS (HB2xp67 1.84 times, against 1.86 for HB1xp67 in LVT and 2.2
# for HB2xp67 in RVT). Each cell adds about 20 ps at FF and 47 ps at SS with the derate.
proc east_hold_chains {cell limit} {
  set block [ord::get_db_block]
  set port_buffers {}
  set counts {}
  set short 0
  foreach port [get_ports -filter "direction == output" {east_win_* east_org_* east_dsc_*}] {
    set net [[$block findBTerm [get_name $port]] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "[get_name $port] has no port buffer"
    }
    # The fewest cells that meet both with margin, else the count that leaves the larger of the
    # two misses smallest
    set hold [get_property $port slack_min]
    set setup [get_property $port slack_max]
    set count ""
    set best ""
    for {set k 0} {$k <= $limit} {incr k} {
      set worst [expr {min($setup - 42.0 * $k - $::env(CTS_SETUP_MARGIN_PS), $hold + 19.0 * $k - $::env(HOLD_MARGIN_PS))}]
      if {$worst >= 0} {
        set count $k
        break
      }
      if {$best eq "" || $worst > $best} {
        set best $worst
        set fallback $k
      }
    }
    if {$count eq ""} {
      set count $fallback
      incr short
    }
    lappend port_buffers $driver
    lappend counts $count
  }

  set added 0
  foreach driver $port_buffers count $counts {
    set location [lmap value [$driver getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
    set input [[[$driver findITerm A] getNet] getName]
    set pins [list [$driver getName]/A]
    for {set k 0} {$k < $count} {incr k} {
      set inserted [insert_buffer -buffer_cell $cell -net $input -load_pins $pins -location $location \
        -buffer_name east_hold -net_name east_hold_net]
      set pins [list [get_full_name $inserted]/A]
      incr added
    }
  }
  foreach driver $port_buffers {
    $driver swapMaster [[ord::get_db] findMaster [regsub {_(R|L|SL)$} [[$driver getMaster] getName] _SL]]
  }
  estimate_parasitics -placement
  puts "east outputs: $added delay cells in front of [llength $port_buffers] port buffers, $short without room for both margins"

  # A head register's output also feeds the next scan input, whose hold repair would otherwise
  # put delay on the east output as well. Those scan inputs get a buffer of their own.
  set split 0
  foreach inst [$block getInsts] {
    if {![string match u_east_copy.*.u_head.source* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    set scan {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend scan [[$iterm getInst] getName]/SI
      }
    }
    if {[llength $scan] && [llength $scan] < [llength [$net getITerms]] - 1} {
      insert_buffer -buffer_cell $::env(SCAN_SPLIT_CELL) -net [$net getName] -load_pins $scan \
        -buffer_name east_scan -net_name east_scan_net
      incr split
    }
  }
  estimate_parasitics -placement
  puts "east outputs: $split scan inputs split from head register outputs"
}
east_hold_chains $::env(EAST_HOLD_CELL) $::env(EAST_HOLD_CELLS)

# Slew, capacitance and fanout, then setup, then hold at both corners
keep_east_hold 1
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -skip_gate_cloning
keep_east_hold 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS)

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
