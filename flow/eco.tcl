# Timing ECO on the routed database by threshold voltage alone
# The kit's LVT, RVT and SLVT versions of a cell share their outline and pins, so a swap moves no
# wire and needs no routing. A detailed route of a few changed nets still took the router's full
# memory (runs/eco-trial.rst), so this stage changes cells only within their footprint.
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_checkpoint $out/filled.odb
source flow/tree_constraints.tcl
set block [ord::get_db_block]

# Extracted parasitics, one read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco_before.spef
set parasitics {foreach corner {ss ff} {read_spef -corner $corner $out/eco_before.spef}}
eval $parasitics
read_constraints_again $parasitics

# The fanout count of report_figures crashes unless report_check_types has run first
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures $out/eco_before.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format end
report_checks -corner ff -path_delay min -group_path_count 5 -format end

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The global router follows every swap through its database callback, which stops OpenROAD
# (signal 11 in addDirtyNet) unless its incremental mode is open
global_route -start_incremental

# Setup: faster versions of the cells on failing paths
unset_dont_use $::env(SLVT_CELLS)
keep_east_hold 1
repair_timing -setup -sequence vt_swap -setup_margin $::env(CTS_SETUP_MARGIN_PS) -skip_gate_cloning
keep_east_hold 0

# Hold: slower versions of data path cells where setup leaves room
# repair_timing adds cells for hold, so each failing path is walked here instead. A cell goes
# slower, a step at a time (SLVT to LVT, LVT to RVT), while that helps the path's hold and leaves
# the cell's own setup slack above the margin; the last step that doesn't is put back.
proc slower {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      return [[ord::get_db] findMaster $name]
    }
  }
  return NULL
}

proc worst_setup {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set hold_margin $::env(HOLD_MARGIN_PS)
# The earlier stages keep 25 ps of setup on paths that hold repair delays, for the error of their
# estimates. Here the parasitics are extracted, and on third-pass sign-off read setup within 0.2 ps
# of this stage, so a swap keeps the setup margin of the repair above.
set setup_margin $::env(CTS_SETUP_MARGIN_PS)
set swapped 0
set unfixed {}
# A swap leaves the timer's path objects stale, so each endpoint's path is found afresh and kept
# as its pins
set ends {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  lappend ends [[$end vertex] pin]
}
foreach end_pin $ends {
  if {[get_property $end_pin slack_min] >= $hold_margin} {
    continue
  }
  set end_inst [$end_pin instance]
  set pins {}
  foreach point [get_property [lindex [find_timing_paths -to $end_pin -path_delay min] 0] points] {
    lappend pins [get_property $point pin]
  }
  foreach pin [lreverse $pins] {
    if {[get_property $end_pin slack_min] >= $hold_margin} {
      break
    }
    # The walk ends at the launching register's clock pin or at the input port
    if {[$pin is_top_level_port] || [string match CLK [get_property $pin lib_pin_name]]} {
      break
    }
    set inst [$pin instance]
    if {[sta::pin_direction $pin] ne "output" || $inst eq $end_inst} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {[string match east_hold* [$db_inst getName]]} {
      continue
    }
    while {[get_property $end_pin slack_min] < $hold_margin} {
      set master [$db_inst getMaster]
      set candidate [slower [$master getName]]
      if {$candidate eq "NULL"} {
        break
      }
      set before [get_property $end_pin slack_min]
      $db_inst swapMaster $candidate
      if {[get_property $end_pin slack_min] > $before && [worst_setup $inst] >= $setup_margin} {
        incr swapped
      } else {
        $db_inst swapMaster $master
        break
      }
    }
  }
  if {[get_property $end_pin slack_min] < 0} {
    lappend unfixed [get_full_name $end_pin]
  }
}
puts "eco: $swapped cells made slower for hold, [llength $unfixed] hold endpoints left negative"

# Figures after the ECO
# The swaps, and the ones put back, leave the timer's running worst slack and TNS stale. On run
# seventh-pass they read -1176.4 ps at SS, on scan_en paths timed as if their multicycle were gone,
# while every path group met. A full update gives the true figures, and the worst slacks are
# written as they are, since report_figures keeps only a miss.
sta::delays_invalid
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures $out/eco.rpt
set report [open $out/eco.rpt a]
foreach corner {ss ff} {
  foreach {check min_max} {setup max hold min} {
    set line "${check}_worst_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -$min_max]]"
    puts $report $line
    puts $line
  }
}
close $report
report_checks -corner ss -path_delay max -group_path_count 5 -format end
report_checks -corner ff -path_delay min -group_path_count 5 -format end

# What changed
set changed {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the ECO removed $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed "$name [[$inst getMaster] getName]"
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "the ECO added cells"
}
puts "eco: [llength $changed] cells changed threshold voltage"

# The swaps go to the database in a session of their own (flow/fill.tcl), which also places the
# fillers again to match their neighbours' implant. Closing the router's incremental mode here
# dropped the wires of every net on a swapped cell.
set file [open $out/eco_swaps.txt w]
puts $file [join $changed \n]
close $file
