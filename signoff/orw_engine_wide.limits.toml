# Gipping-ORW warp engine, wide-bank derivative: sign-off limits from the specification

kind = "block"
kit = "sky130hd"
cells = 76000                       # ceiling: twice the planned 38,000

[limits]
ir_drop_pct = 3                     # static, per rail

[timing]
max_slew_ns = 1.0                   # data; clock paths 0.5 ns by the project's own check

# Clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Port budgets

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["treq_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15.0

# Routing and power

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# Throughput, latency and pass-through, from the testbench's FIGURE lines

[[goal]]
figure = "bench_sustained_cells_per_cycle"
min = 0.8

[[goal]]
figure = "bench_resident_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 22

[[goal]]
figure = "bench_passthrough_cycles"
min = 2
max = 2

# Outline of the wide-bank derivative at the starting utilization of 46%: about
# 5.39 mm2 with its eight 479.78 x 397.5 um banks, and at most 2% more

[[goal]]
figure = "die_area_um2"
max = 5500000
