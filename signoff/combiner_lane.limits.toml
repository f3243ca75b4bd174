# combiner_lane: the specification's limits for the partition
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 26,000 cells
cells = 52000

# the partition's share of the 2.4% drop at the workload's own power
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis (estimate)
[power]
macro_mw.fakeram_256x128 = 2.4

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
