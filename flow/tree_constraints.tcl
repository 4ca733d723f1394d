# Flow constraints of the stages after the clock tree, read after the SDC and flow/load.tcl

# scan_en's own paths get four cycles in the flow (flow/load.tcl), but the SDC's bound of one core
# cycle between clk and cfg_clk takes precedence over a multicycle path, so its paths into the
# cfg_clk registers would have one. A bound from the pin itself is more specific than the
# clock-to-clock one and gives them the same four cycles. Sign-off holds scan_en constant in each
# mode and does not time these paths.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk]

# The east data outputs must hold until the abutted copy's clock, 155 ps after the mean clock at
# FF, but each passes a three-way select by the read pointer whose setup path at SS leaves about
# 25 ps of the 550 ps budget, so hold repair finds no room. Setup repair therefore runs with
# 150 ps less for them, so that it speeds up the select paths first, and hold repair runs with the
# budget of the SDC again, so that it may use the room gained. Sign-off reads the SDC alone.
proc east_output_budget {max} {
  set east_data [get_ports {east_win_valid east_win_inst east_win_bank[*] east_win_addr[*] east_win_data[*]
    east_org_valid east_org_inst east_org_addr[*] east_org_data[*]
    east_dsc_valid east_dsc_inst east_dsc_last east_dsc_data[*]}]
  set_output_delay {*}[at_mean_arrival clk] -max $max $east_data
}

# The SDC takes its port budgets' reference register from the clock arrivals when it is read, so
# it is read again once parasitics are in. That resets the wire estimates, and the port loads need
# the parasitics loaded once more.
proc read_constraints_again {parasitics} {
  read_constraints
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  source flow/tree_constraints.tcl
  uplevel #0 $parasitics
}
