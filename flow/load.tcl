# Views, corners and wire parasitics for every OpenROAD stage

set_thread_count $::env(THREADS)
set out $::env(OUT)

# The SRAMs have one typical view, which serves both corners
proc read_corners {} {
  define_corners ss ff
  foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
  }
}

# Known warnings of the kit's views: the newer RVT FF view differs from the SS one in a few arcs,
# some cells time from output pins, and the second read of an SRAM view only names its corner
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

# A stage fails on a constraint that matches nothing
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  if {[regexp {STA-\d+\] (.* not found)} $messages -> missing]} {
    error "$::env(FLOW_SDC): $missing"
  }

  # The flow leaves scan_en free, so that its net gets a buffer tree and the shift paths are
  # timed and repaired along with the functional ones. Sign-off holds it in each mode, and the
  # tester lets it settle over several cycles, so its own paths get four.
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path 4 -setup -from [get_ports scan_en]
  set_multicycle_path 3 -hold -from [get_ports scan_en]

  # Wire parasitics
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Signals stay on M1 to M7
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc load_checkpoint {odb} {
  read_db $odb
  read_corners
  read_constraints
  set_layers
  set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SLVT_CELLS)]
}

# A stage fails on an endpoint that has no setup check or bound. Hold is left out only where
# the SDC cuts it, and the forwarded clocks' ports are clock sources, not endpoints.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set messages [utl::teeStringEnd]
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set untimed {}
  foreach line [split $messages "\n"] {
    set name [string trim $line]
    if {![string match "  *" $line] || $name in $sources} {
      continue
    }
    if {[llength [find_timing_paths -to $name -path_delay max]] == 0} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    error "[llength $untimed] endpoints have no setup check, such as [lrange $untimed 0 4]"
  }
  if {[regexp {(unclocked register|generated clock|combinational loop)[^\n]*} $messages problem]} {
    error "check_setup: $problem"
  }
}

# Every supply pin must reach the grid
proc check_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
