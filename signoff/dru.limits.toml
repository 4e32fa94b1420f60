kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed cells

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "clk_cxl"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# POWER
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_core_cycles_per_line"
max = 4.0

# OUTLINE
# Die of a 1.3:1 core at 53% utilization, from the frozen two-engine design's cell, tap and macro area
# (19,743 um2), with a 2.16 um margin on each side.
[[goal]]
figure = "die_area_um2"
max = 38950
