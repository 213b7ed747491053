# release 3.1 of the 1.2 GHz grade: release 3.0 in a smaller outline, with its limits
kind = "block"
kit = "asap7"
cells = 100000

related_clocks = [["clk", "axi_clk"]]

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_codeword_cycles"
max = 614

[[goal]]
figure = "bench_iteration_cycles"
max = 176

[[goal]]
figure = "bench_swap_cycles"
max = 24

[[goal]]
figure = "bench_chain_cycles"
min = 2
max = 2

# 15.7 to 18.0% below the 21,348 um2 outline of releases 1.0 to 3.0, at an aspect of 4.5:1 to 5:1
[[goal]]
figure = "die_area_um2"
min = 17500
max = 18000

# workload power, as release 3.0
[[goal]]
figure = "power_mw"
max = 112
