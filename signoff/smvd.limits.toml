# SMVD refinement macro, limits of the specification

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for the drop analysis
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x256 = 4.0

# Clocks
[[timing.clock]]
name = ["clk", "east_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk", "east_cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register port, 40% of the cfg_clk period each way
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register port forward to the abutted copy, which keeps 40% of its own
[[timing.port]]
name = "east_cfg_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# East ready inputs come from the abutted copy's west ready registers
[[timing.port]]
name = "east_*_ready"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# East copies of the west buses
[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# West buses and their ready outputs
[[timing.port]]
name = ["win_*", "org_*", "dsc_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Result
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Any other port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: one candidate on both lists every 128/L cycles
[[goal]]
figure = "candidate_cycles_times_lanes"
value = "bench_candidate_cycles * bench_lanes"
max = 128

# Outline frozen with the RTL: 232.2 x 116.1 um, the 2:1 rectangle at 56% starting utilization
[[goal]]
figure = "die_area_um2"
min = 26950
max = 26970
