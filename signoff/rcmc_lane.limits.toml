# Range lane, the hardened partition of Salzwedel-RCMC (four copies at the top)
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 20,000 cells of one lane
cells = 40000

[limits]
# The lane's share of the 2.5% static drop per rail; the top has the other 1.25%
ir_drop_pct = 1.25

[routing]
# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 104 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.6
uncertainty_ns = [0.05, 0.3]

# Scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Outline at the partition's 53% utilization (cells over the core less its two SRAMs), from the lane's
# routed cell area of about 453,000 um2 at FFT_WIDTH 12: about 1.15 mm2 with the core margins, held to
# the die of 52.5% so that the figure rounds to 53%
[[goal]]
figure = "die_area_um2"
max = 1157000
