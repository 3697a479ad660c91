kind = "block"
kit = "sky130hd"
cells = 160000                 # ceiling, twice the estimate of 80,000

# static drop per rail
[limits]
ir_drop_pct = 3.0

# signals up to met4, the SoC straps on met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power for the drop analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# input stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# output stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# APB, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# interrupt, south edge
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]
load_ff = 15

# cycles an engine spends on one tile, in the workload and in the directed tiles
[[goal]]
figure = "bench_tile_cycles_max"
max = 4600

[[goal]]
figure = "bench_directed_cycles_max"
max = 4600

# outline from 56% utilization at RTL freeze: 3,351 um long, 1.2 mm high
[[goal]]
figure = "die_area_um2"
max = 4021200
