# Habu-SDU 140 MHz grade limits, from the block specification.
# The same level, function, modes, ports and outline as habu_sdu.limits.toml, closed
# with clk_core at 140 MHz. One layout a stepping is signed off against both files.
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
max_delay_ns = 7.142

# Functional clocks: clk_core 140 MHz; clk_cfg 70 MHz, divided from clk_core outside, edges aligned.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.25]

# Scan shift: every clock at 25 MHz, as in the 120 MHz grade.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets, counted from the mean clock arrival at the registers. The time taken
# outside the block is that of the 120 MHz grade: the neighbours' wires and the die
# crossing to the serializer do not shorten with the clock.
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

# Throughput: one lane at 48 cycles a ray and 140 MHz gives 2.92 M rays/s (bench line 'FIGURE mrays_per_s').
[[goal]]
figure = "bench_mrays_per_s"
min = 2.9

# Latency: a result leaves at most 110 cycles after its ray is accepted (bench line 'FIGURE max_latency_cycles').
[[goal]]
figure = "bench_max_latency_cycles"
max = 110

# Outline: the 120 MHz grade's, so that one layout serves both grades (see habu_sdu.limits.toml
# for its derivation at 52% utilization).
[[goal]]
figure = "die_area_um2"
min = 2490000
max = 2535000
