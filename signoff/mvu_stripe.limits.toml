# Magdalena-MVU partition: one 480-pixel stripe with its line store and evaluators

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the partition's estimate of 15,000 cells
cells = 30000

[limits]
# the 3% static drop per rail is shared with the top, which takes 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 118 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

# scan shift from the tester, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline fixed at RTL freeze: 3 wide by 4 tall, with the routed partition's
# cells and macros (1,484,090 um2) at 53% of the core and 10 um margins
[[goal]]
figure = "die_area_um2"
max = 2875000

# line-store banks and candidate field
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
