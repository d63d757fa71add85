# Match partition, revision C: limits from the specification with core_clk at 125 MHz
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
period_ns = 8.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# Outline at RTL freeze: 539.12 x 470.56 um, from the 60% starting utilization
[[goal]]
figure = "die_area_um2"
min = 253600
max = 253780

[[goal]]
figure = "die_width"
value = "die_width_um"
min = 539.11
max = 539.13
