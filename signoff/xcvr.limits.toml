# Lamproite-XCVR limits, from the block's specification
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells planned; a ceiling of twice that. Trial synthesis at
# the fewest echo lanes (six) came to about 89,000 logic cells, inside the
# bound of 1.5 times this figure.
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 137.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

# APB clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# front end, west edge, adjacent
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
load_ff = 10

# framer, east edge, across a channel
[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
load_ff = 30

# APB, north edge, 8 ns of the 20 ns period
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
load_ff = 20

# every port, clocks and resets included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# one symbol each way every 96 cycles
[[goal]]
figure = "bench_cycles_per_symbol"
max = 96

# 4 bits a symbol, at least 5.696 Mb/s
[[goal]]
figure = "line_rate_mbps"
value = "4000.0 / (bench_cycles_per_symbol * period_ns)"
min = 5.696

# outline at 52% starting utilization of the frozen RTL: about 1,868,000 um2
# of standard cells (scan flops included) and banks give a core of
# 3,592,000 um2, and its 10 um ring a die of about 3,681,000 um2 at 2:1
[[goal]]
figure = "die_area_um2"
max = 3690000
