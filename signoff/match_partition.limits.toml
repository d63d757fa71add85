# Match partition: limits from the specification
kind = "block"
kit = "sky130hd"

# Ceiling: twice the estimate of 21,000 cells for this level
cells = 42000

[limits]
# 3% per rail in all, split 2.0% top and 1.0% partition
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]
