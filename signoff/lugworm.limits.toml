# Lugworm-CE sign-off limits, from the specification
kind = "block"
kit = "sky130hd"
cells = 74000                    # twice the planned 37,000; the size check allows 1.5 times this

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "met4"               # signals on met1 to met4
top_supply_layer = "met5"        # grid on met4 and met5

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

# Clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# Clocks: scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Ports: functional mode
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["osc_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Ports: scan shift, 40% of the shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Throughput and frozen latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_symbol_cycles"
max = 112

[[goal]]
figure = "bench_max_latency_cycles"
max = 22

# Outline at the starting utilization of 44%, 3:2, from the frozen netlist's 2,459,059 um2 of cells and macros
# at the floorplan: core 2,895 x 1,930 um, die with its 10 um core margins about 2,915 x 1,952 um
[[goal]]
figure = "die_area_um2"
max = 5700000
