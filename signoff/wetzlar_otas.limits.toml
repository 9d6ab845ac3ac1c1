# WETZLAR-OTAS limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for IR analysis at 1.0625 GHz
[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 6.0

# Core clock in each rate mode
[[timing.clock]]
name = "clk_core"
modes = ["n30"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = "clk_core"
modes = ["n15"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.056471]

# Rate mux sources
[[timing.clock]]
name = "clk_pll"
modes = ["n30", "n15"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = "clk_div2"
modes = ["n30", "n15"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.056471]

# Radio and ring clocks
[[timing.clock]]
name = "clk_dfe"
modes = ["n30", "n15"]
period_ns = 8.1381
uncertainty_ns = [0.008, 0.244141]

[[timing.clock]]
name = "clk_ring"
modes = ["n30", "n15"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets
[[timing.port]]
name = "sample_*"
modes = ["n30", "n15"]
input_ns = [0.0, 3.26]

[[timing.port]]
name = "timing_*"
modes = ["n30", "n15"]
output_ns = [0.0, 4.07]

[[timing.port]]
name = "report_*"
modes = ["n30", "n15"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "ring_*"
modes = ["n30", "n15"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Throughput in both rate modes
[[goal]]
figure = "bench_max_core_cycles_per_sample"
max = 128

# Outline at RTL freeze: the L whose core gives the starting utilization, bounding box 335.232 x 210.600 um
[[goal]]
figure = "die_area_um2"
max = 70600
