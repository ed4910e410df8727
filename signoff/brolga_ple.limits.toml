# Brolga-PLE learning engine, block limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# Scan shift at 20 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Functional and BIST clocks
[[timing.clock]]
name = "clk"
modes = ["func_on", "func_off", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "pclk"
modes = ["func_on", "func_off", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Descriptor interface
[[timing.port]]
name = "desc_*"
modes = ["func_on", "func_off", "bist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# Result interface
[[timing.port]]
name = "res_*"
modes = ["func_on", "func_off", "bist"]
output_ns = [0.0, 4.0]
load_ff = 25

# APB
[[timing.port]]
name = "paddr*"
modes = ["func_on", "func_off", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "psel"
modes = ["func_on", "func_off", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "penable"
modes = ["func_on", "func_off", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "pwrite"
modes = ["func_on", "func_off", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "pwdata*"
modes = ["func_on", "func_off", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "prdata*"
modes = ["func_on", "func_off", "bist"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "pready"
modes = ["func_on", "func_off", "bist"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "pslverr"
modes = ["func_on", "func_off", "bist"]
output_ns = [0.0, 8.0]

# Power control
[[timing.port]]
name = "pwr_pbb_en"
modes = ["func_on", "func_off", "bist"]
output_ns = [0.0, 8.0]

# Every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# Sustained lookup rate, descriptors offered every cycle
[[goal]]
figure = "bench_descriptors_per_us"
min = 62.5

# Descriptor to result without contention
[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline at RTL freeze: 52% utilization of the measured cell and macro
# area (1.823 mm2) in a 1.5:1 core, with the block's edge margins
[[goal]]
figure = "die_area_um2"
max = 3600000
