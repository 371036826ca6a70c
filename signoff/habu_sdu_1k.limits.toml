# Habu-SDU four-bank derivative (four 1024x64 spectrum banks and the 256x32 grid) at
# the 120 MHz grade: limits from the block specification.
# Level: habu_sdu (flat). Modes: func, shift. Clocks: clk_core, clk_cfg.
kind = "block"
kit = "ihp-sg13g2"
# Ceiling: twice the planned 33,000 cells.
cells = 66000

[limits]
# Static IR drop per rail.
ir_drop_pct = 3

[routing]
# Signals on Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 is the chip's.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on an asynchronous input (rst_n into its synchronizers): one clk_core period.
max_delay_ns = 8.333

# Functional clocks: clk_core 120 MHz; clk_cfg 60 MHz, divided from clk_core outside, edges aligned.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

# Scan shift: every clock at 25 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets, counted from the mean clock arrival at the registers.
[[timing.port]]
name = "ray_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, reset and test ports in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

# Every port in scan shift: 40% of the 40 ns test clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: 512 channels at 4,000 views/s need 2.05 M rays/s (bench line 'FIGURE mrays_per_s').
[[goal]]
figure = "bench_mrays_per_s"
min = 2.05

# Latency: a result leaves at most 110 cycles after its ray is accepted (bench line 'FIGURE max_latency_cycles').
[[goal]]
figure = "bench_max_latency_cycles"
max = 110

# Outline: a rectangle twice as wide as tall at 52% utilization, where utilization is
# standard-cell area (spares, ties, clock and repair buffers included; fill and decap not)
# over the core less the SRAM footprints (1,105,273 um2 for four 1024x64 and one 256x32).
# The derivative's routed cells are estimated at 600,000 um2 +-7%, so the band spans 51% to
# 53% of 560,000 to 640,000 um2, a core of 2.162 to 2.360 mm2, plus the die margins
# (15.36 um east and west, 7.56 um north and south). The 2:1 shape and the utilization
# itself are measured by the project's own checks.
[[goal]]
figure = "die_area_um2"
min = 2225000
max = 2427000
