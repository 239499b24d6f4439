# Zaffre-RDA four-bank low-power revision: limits from the specification
# The four-bank derivative's targets, with clock gates in place of enable multiplexers, on an outline of its own.

kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # the revision's estimate of 28,000 logic cells, once most enable multiplexers give way to gates; the standard ratio of 1.5 makes 42,000 the ceiling

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1, TopMetal2 belongs to the chip

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.70               # 115 MHz
uncertainty_ns = [0.05, 0.261] # hold 50 ps, setup 3% of 8.70 ns

[[timing.clock]]
name = ["rpt_clk"]
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["core_clk", "rpt_clk"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz in both domains
uncertainty_ns = [0.05, 1.2]

# Detection lanes, west edge
[[timing.port]]
name = ["det0_*", "det1_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# Resets, north edge
[[timing.port]]
name = ["core_rst_n", "rpt_rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]

# Report stream, east edge
[[timing.port]]
name = ["rpt_t*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every other port in func mode, and every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: two detections per cycle when the lanes hit different banks
[[goal]]
figure = "bench_detections_per_cycle"
min = 2.0

# A record that collides with one in flight merges in one cycle
[[goal]]
figure = "bench_hot_bucket_per_cycle"
min = 1.0

# Power at the sustained workload at 8.70 ns: at least 10% below the four-bank derivative's 83.6 mW
[[goal]]
figure = "power_mw"
max = 75.0

# Outline at 53% starting utilization and 1.6:1. The 13 macros take 1,744,344 um2, and about 0.70 mm2
# of cells gives a die near 4.72 mm2. The bound holds the revision below the derivative's 4.837 mm2.
[[goal]]
figure = "die_area_um2"
max = 4800000
