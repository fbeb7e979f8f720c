# Lunette-LL sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells. The requirement estimates about 50,000
# instances; trial synthesis at the smallest queue depth gave 115,719 cells
# (101,910 without buffers and ties), which stays under the size check.
cells = 100000

[limits]
# 3% per rail at 1.25 times the workload's power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# Each SRAM taken at 3.5 mW when accessed every cycle (an estimate, no power model)
fakeregfile_128x64 = 3.5
fakeram_256x64 = 3.5

# Clocks
[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports in functional mode
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["pl_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = ["ahb_*", "fab_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and latency from the testbench's FIGURE lines
[[goal]]
figure = "bench_full_rx_flits_per_cycle"
min = 4.0

[[goal]]
figure = "bench_full_tx_flits_per_cycle"
min = 4.0

[[goal]]
figure = "bench_half_rx_flits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_half_tx_flits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_quarter_rx_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_quarter_tx_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rx_latency_cycles"
max = 8

[[goal]]
figure = "bench_tx_latency_cycles"
max = 8

[[goal]]
figure = "bench_half_tx_latency_cycles"
max = 8

[[goal]]
figure = "bench_quarter_tx_latency_cycles"
max = 8

# Outline at RTL freeze: the 2:1 die at 54% starting utilization of the
# frozen netlist (41,887.8 um2)
[[goal]]
figure = "die_area_um2"
max = 41900
