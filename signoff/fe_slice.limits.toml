# Maduraite-FE port slice, the partition placed four times.
# The specification's limits: IHP SG13G2, clk at 156.25 MHz in the functional
# and MBIST modes, scan shift at 25 MHz, 1.5% of the 3% static drop per rail.
# Port budgets of the partition follow from the top's and are the project's own.

kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]
