# Magdalena-MVU top: broadcast, gather, histograms and register ring node around four stripes

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the top's own estimate of 10,000 cells
cells = 20000

[limits]
# the 3% static drop per rail is shared with the partitions, which take 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock, 118 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

# register ring clock, 25 MHz, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# scan shift from the tester, both clocks at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# frame reader abuts the west edge
[[timing.port]]
name = "s_luma_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# post-processor is farther off, also on the west edge
[[timing.port]]
name = "s_bvec_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# interpolator abuts the east edge
[[timing.port]]
name = "m_vout_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]

# every other port in functional mode, half the period of its clock
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained workload: one pixel every two cycles per stripe
[[goal]]
figure = "bench_cycles_per_pixel"
max = 2.0

# output row y starts 9,600 cycles after frame n+1 row y enters
[[goal]]
figure = "bench_latency_cycles"
min = 9600
max = 9600

# outline fixed at RTL freeze: four stripes at 53% in a row with 40 um channels,
# the north band of the top's logic, and 20 um margins, about 2.8:1
[[goal]]
figure = "die_area_um2"
max = 12950000

# line-store banks and candidate field inside the stripes
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
