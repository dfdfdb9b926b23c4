# Hasparren-WDF engine, one hardened level: the specification's limits
kind = "block"
kit = "asap7"

# planned size: about 80,000 placed cells, ceiling at twice that
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimates for IR analysis, per instance
[power.macro_mw]
fakeram_256x64 = 2.0
fakeregfile_128x64 = 2.0
fakeram_256x128 = 3.5
fakeram7_64x256 = 3.5

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, each interface in both directions
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads, every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput: cycles per channel sample times lanes, about 1,024
[[goal]]
figure = "lane_cycles_per_sample"
value = "bench_sample_cycles * bench_lanes"
max = 1024

[[goal]]
figure = "bench_lanes"
min = 3
max = 8

# outline frozen with the RTL: 253.530 x 169.020 um, 1.5:1 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
min = 42851.0
max = 42852.5
