# Range lane of the 125 MHz speed grade of Salzwedel-RCMC (four copies at the top): the same lane, with the
# core clock taken from 9.6 ns to 8.0 ns and every other limit as at 104 MHz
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

# Core clock, 125 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

# Scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Outline at the partition's 53% utilization (cells over the core less its two SRAMs), from the grade's routed
# lane of 455,452 um2 of cells: 859,300 um2 of core less the SRAMs and 192,600 um2 of SRAMs, at the lane's
# 601.02 um core height and with its core margins about 1,157,300 um2, held to 1,157,000 as at 104 MHz
[[goal]]
figure = "die_area_um2"
max = 1157000
