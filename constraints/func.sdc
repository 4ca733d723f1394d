# smvd functional mode, ASAP7 units (ps, fF)

# Core and register port clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Forwarded clocks for the abutted copy
# clk and cfg_clk pass through their own buffers to the east edge, apart from the tree. Each
# forward is a generated clock on its port, so it is timed as a clock path and no data path ends
# there. The east port budgets below bound its delay.
create_generated_clock -name east_clk -source [get_ports clk] -divide_by 1 [get_ports east_clk]
create_generated_clock -name east_cfg_clk -source [get_ports cfg_clk] -divide_by 1 [get_ports east_cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {east_clk east_cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {east_clk east_cfg_clk}]

# Scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in use in functional operation
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {cfg_ack cfg_rdata[*]}]
set_load 5 [get_ports {east_cfg_req east_cfg_we east_cfg_addr[*] east_cfg_wdata[*]}]
set_load 5 [get_ports {east_clk east_rst_n east_cfg_clk east_cfg_rst_n east_chain_pos}]
set_load 5 [get_ports {east_win_* east_org_* east_dsc_*} -filter "direction == output"]
set_load 5 [get_ports {win_ready org_ready dsc_ready}]
set_load 10 [get_ports {res_valid res_data[*]}]
set_load 10 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival cfg_clk]

# Upper bounds of the forward delay from clk to east_clk (and cfg_clk to east_cfg_clk), by which
# the abutted copy is clocked later than this one: 120 ps at SS and 85 ps at FF. The forward chain
# crosses 230 um in three buffers on wide wires, about 107 ps at SS and 72 ps at FF at global
# route; each bound leaves about 13 ps over that, and checks/forward_delay.tcl holds the layout to
# both.
set forward_delay_slow 120
set forward_delay_fast 85
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
  set forward_setup $forward_delay_fast
  set forward_hold $forward_delay_fast
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set forward_setup $forward_delay_slow
  set forward_hold $forward_delay_slow
} else {
  set forward_setup $forward_delay_slow
  set forward_hold $forward_delay_fast
}

# West buses
set_input_delay {*}$core_clock -max 450 [get_ports {win_valid win_inst win_bank[*] win_addr[*] win_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {win_valid win_inst win_bank[*] win_addr[*] win_data[*]}]
set_input_delay {*}$core_clock -max 450 [get_ports {org_valid org_inst org_addr[*] org_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {org_valid org_inst org_addr[*] org_data[*]}]
set_input_delay {*}$core_clock -max 450 [get_ports {dsc_valid dsc_inst dsc_last dsc_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {dsc_valid dsc_inst dsc_last dsc_data[*]}]

# The west readies come straight from registers, so they are held to 400 ps after the mean clock,
# tighter than the 450 ps budget. The abutted copy's east readies then arrive within that plus the
# forward delay, which sets their budget below.
set ready_arrival 400
set_output_delay {*}$core_clock -max [expr {1000 - $ready_arrival}] [get_ports {win_ready org_ready dsc_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {win_ready org_ready dsc_ready}]

# Result
set_input_delay {*}$core_clock -max 450 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 450 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_valid res_data[*]}]

# East copies of the buses
# The abutted copy is clocked up to the forward delay later, so our east outputs must hold until
# the forward delay plus 30 ps after our mean clock. Its readies come from its west ready registers
# and arrive by the forward delay plus ready_arrival, 520 ps at SS, so the 550 ps that the port
# limits ask for is the budget.
set east_data [get_ports {east_win_valid east_win_inst east_win_bank[*] east_win_addr[*] east_win_data[*]
  east_org_valid east_org_inst east_org_addr[*] east_org_data[*]
  east_dsc_valid east_dsc_inst east_dsc_last east_dsc_data[*]}]
set_output_delay {*}$core_clock -max 550 $east_data
set_output_delay {*}$core_clock -min [expr {-($forward_hold + 30)}] $east_data
set_input_delay {*}$core_clock -max [expr {max(550, $ready_arrival + $forward_setup)}] [get_ports {east_win_ready east_org_ready east_dsc_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {east_win_ready east_org_ready east_dsc_ready}]

# Register port, 40% of cfg_clk at the west edge and 60% at the east edge
set_input_delay {*}$register_clock -max 1600 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$register_clock -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$register_clock -max 1600 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {cfg_ack cfg_rdata[*]}]
set east_request [get_ports {east_cfg_req east_cfg_we east_cfg_addr[*] east_cfg_wdata[*]}]
set_output_delay {*}$register_clock -max 2400 $east_request
set_output_delay {*}$register_clock -min [expr {-($forward_hold + 30)}] $east_request
set_input_delay {*}$register_clock -max [expr {2400 + $forward_setup}] [get_ports {east_cfg_ack east_cfg_rdata[*]}]
set_input_delay {*}$register_clock -min 0 [get_ports {east_cfg_ack east_cfg_rdata[*]}]

# Scan ports, idle in this mode; chain 8 is on cfg_clk
set_input_delay {*}$core_clock -max 450 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_clock -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$register_clock -max 450 [get_ports {scan_in[8]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_clock -max 450 [get_ports {scan_out[8]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core_clock -max 450 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]

# Clock domain crossings
# The register port and the core exchange only four-phase handshakes through two-flop
# synchronizers and words held stable while the handshake is open. Bound every path between
# the two asynchronous clocks to one core cycle, and leave out their hold checks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks is meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold between the asynchronous clocks is meaningless
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Asynchronous and static inputs
# Both reset pins assert at any time and are synchronized in their own domain, and chain_pos is
# a strap. Bound each to one core cycle from the pin, which also bounds the skew between the
# two copies' synchronizers, and leave out hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n chain_pos}]
# Hold from an asynchronous or static pin is meaningless
set_false_path -hold -from [get_ports {rst_n cfg_rst_n chain_pos}]

# Feedthroughs to the abutted copy
# The raw resets and the inverted strap go straight to the east edge, so both copies of a pair
# reset together. Bound the path through the macro to 300 ps, the order of the forward clock
# buffers, so the neighbour's synchronizers see the reset within a cycle of ours.
set_max_delay 300 -from [get_ports rst_n] -to [get_ports east_rst_n]
# As above, for the register port reset
set_max_delay 300 -from [get_ports cfg_rst_n] -to [get_ports east_cfg_rst_n]
# As above, for the strap
set_max_delay 300 -from [get_ports chain_pos] -to [get_ports east_chain_pos]
