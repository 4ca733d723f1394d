# Flow constraints of the stages after the clock tree, read after the SDC and flow/load.tcl

# scan_en's own paths get four cycles in the flow (flow/load.tcl), but the SDC's bound of one core
# cycle between clk and cfg_clk takes precedence over a multicycle path, so its paths into the
# cfg_clk registers would have one. A bound from the pin itself is more specific than the
# clock-to-clock one and gives them the same four cycles. Sign-off holds scan_en constant in each
# mode and does not time these paths.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk]

# The SDC takes its port budgets' reference register from the clock arrivals when it is read, so
# it is read again once parasitics are in. That resets the wire estimates, and the port loads need
# the parasitics loaded once more.
proc read_constraints_again {parasitics} {
  read_constraints
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  source flow/tree_constraints.tcl
  uplevel #0 $parasitics
}

# The delay chains in front of the east port buffers (flow/cts_repair.tcl) are kept from slew and
# setup repair, which would size them up or remove them. Hold repair may add to them, and with
# them kept it stops on the nets that they load (RSZ-3009).
proc keep_east_hold {keep} {
  set cells [get_cells -quiet east_hold*]
  if {$keep} {
    set_dont_touch $cells
  } else {
    unset_dont_touch $cells
  }
}
