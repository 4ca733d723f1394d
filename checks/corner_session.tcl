# One corner in this session, with parasitics from the layout
set thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
set_thread_count $thread_count
set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} {
  error "unknown corner $corner"
}
read_db $::env(CHECK_DB)

# The SRAMs have a typical view only, which serves both corners
set libraries [expr {$corner eq "ss" ? $::env(SS_LIBS) : $::env(FF_LIBS)}]
foreach library [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_sdc $::env(CHECK_SDC)

# Nominal clock arrivals: propagated, without the timing derates. The clocks are propagated before
# the parasitics are estimated, since the estimate leaves out the nets of ideal clocks.
set_propagated_clock [all_clocks]
unset_timing_derate

# Extracted parasitics on a routed layout, else the placement estimate
set routed 1
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    set routed 0
    break
  }
}
if {$routed} {
  # The extraction reaches the timer only through a SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  file mkdir $::env(CHECK_OUT)
  set spef [file join $::env(CHECK_OUT) parasitics_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, since the layout is not routed"
}

# A first timing update started from a port's arrival crashed the timer after a SPEF was read, so
# the whole design is timed once here
sta::worst_slack_cmd max
