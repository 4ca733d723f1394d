# smvd scan shift mode, ASAP7 units (ps, fF)

# Both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Forwarded clocks for the abutted copy
# clk and cfg_clk pass through their own buffers to the east edge, apart from the tree. Each
# forward is a generated clock on its port, so it is timed as a clock path and no data path ends
# there.
create_generated_clock -name east_clk -source [get_ports clk] -divide_by 1 [get_ports east_clk]
create_generated_clock -name east_cfg_clk -source [get_ports cfg_clk] -divide_by 1 [get_ports east_cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {east_clk east_cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {east_clk east_cfg_clk}]

# Scan flip-flops take SI, and clock gates pass every edge
set_case_analysis 1 [get_ports scan_en]
# The reset pins bypass their synchronizers while shifting
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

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

# Every port has 40% of the shift period on its own clock
set core_inputs [get_ports -filter "direction == input" {win_* org_* dsc_* res_ready east_win_ready
  east_org_ready east_dsc_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports -filter "direction == output" {win_ready org_ready dsc_ready res_valid res_data[*]
  east_win_* east_org_* east_dsc_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7]}]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] east_cfg_ack east_cfg_rdata[*] scan_in[8]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*] east_cfg_req east_cfg_we east_cfg_addr[*] east_cfg_wdata[*] scan_out[8]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Clock domain crossings
# No chain mixes the clocks, so only functional paths cross, and those are idle while shifting.
# Bound them to one shift period as in functional mode, and leave out their hold checks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks is meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold between the asynchronous clocks is meaningless
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Asynchronous and static inputs
# The reset pins and the chain_pos strap are held by the tester while shifting; bound them to one
# shift period and leave out hold, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n chain_pos}]
# Hold from an asynchronous or static pin is meaningless
set_false_path -hold -from [get_ports {rst_n cfg_rst_n chain_pos}]

# Feedthroughs to the abutted copy
# The raw resets and the inverted strap go straight to the east edge; 300 ps bounds the path
# through the macro as in functional mode.
set_max_delay 300 -from [get_ports rst_n] -to [get_ports east_rst_n]
# As above, for the register port reset
set_max_delay 300 -from [get_ports cfg_rst_n] -to [get_ports east_cfg_rst_n]
# As above, for the strap
set_max_delay 300 -from [get_ports chain_pos] -to [get_ports east_chain_pos]
