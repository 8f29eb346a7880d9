# Maduraite-FE top level: crossbar, VLAN table, ring state, protection unit,
# APB and the four placed slices.
# The specification's limits: IHP SG13G2, clk at 156.25 MHz in the functional
# and MBIST modes, pclk at 50 MHz asynchronous to clk, scan shift at 25 MHz,
# 1.5% of the 3% static drop per rail, and the interface budgets.

kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# descriptors from the parsers at the west edge
[[timing.port]]
name = ["desc0_*", "desc1_*", "desc2_*", "desc3_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.6]

# forwarding results to the queue manager across the die
[[timing.port]]
name = ["res0_*", "res1_*", "res2_*", "res3_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# CCM events, flush requests and R-APS requests with the OAM neighbor
[[timing.port]]
name = ["oam_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# APB3 and its interrupt, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# throughput, latency and memory test, from the testbench's FIGURE lines
[[goal]]
figure = "bench_flush_cycles"
max = 1250

[[goal]]
figure = "bench_flush_stalls"
max = 0

[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "bench_mbist_cycles"
max = 6000

[[goal]]
figure = "bench_hot_flush_cycles"
max = 1250

[[goal]]
figure = "bench_hot_flush_stalls"
max = 0

# outline: a 3:2 die within 7 mm2, SRAMs and slices included
[[goal]]
figure = "die_area_um2"
max = 7000000
