# Rochefort-XTC: the specification's limits for the flat block xtc.
# Source: the requirements (targets at slow_1p08V_125C with OCV; hold also at fast_1p32V_m40C).
kind = "block"
kit = "ihp-sg13g2"

# Planned size: 75,132 cells measured at the first synthesis with TAPS = 11, the top of its
# range (the earlier estimate was about 100,000). This is a ceiling at twice the measured size.
cells = 150000

[limits]
ir_drop_pct = 3            # static IR drop within 3% per rail

[routing]
top_layer = "TopMetal1"         # routing on Metal1 through TopMetal1
top_supply_layer = "TopMetal1"  # TopMetal2 belongs to the chip's grid

# clk is the only functional clock: 162 MHz in func; scan shift (and capture) at 50 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.172
uncertainty_ns = [0.05, 0.185]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.185]

# Pixel input: 4.0 ns outside on data and valid (and the flags that travel with them); 4.0 ns on ready.
[[timing.port]]
name = ["pix_in_data*", "pix_in_valid", "pix_in_sol", "pix_in_pkt"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["pix_in_ready"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Pixel output: 2.5 ns outside.
[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 2.5]

# Test modes: scan ports get 45% of the shift period; every other port is held to the same tester budget there.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]

# Every port: a mid-size driver and a short inter-block load.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: one pixel per clock over every active line, in every run that streams whole lines.
[[goal]]
figure = "bench_min_pixels_per_clock"
min = 1.0

# Latency from pixel in to pixel out: at most one line (1,200 clocks) plus 16 clocks, without backpressure.
[[goal]]
figure = "bench_max_latency_cycles"
max = 1216

# Outline at RTL freeze: the 3:2 die that holds the frozen netlist at 56% starting utilization.
# 998,956 um2 of standard cells with scan flops, over the core left by the twelve macros and
# their 20 um halos, plus the supply-ring margin, gives 3.340 mm2; 0.3% is added for whole
# sites and rows. Later changes fit in this outline.
[[goal]]
figure = "die_area_um2"
max = 3350000
