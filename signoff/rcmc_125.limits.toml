# Top level of the 125 MHz speed grade of Salzwedel-RCMC: the same block, with the core clock taken from 9.6 ns
# to 8.0 ns. The packetizer clock, scan shift, both links' outside delays in ns and the throughput in core cycles
# stay as at 104 MHz.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
# The top's share of the 2.5% static drop per rail; each lane has the other 1.25%
ir_drop_pct = 1.25

[routing]
# Signals on Metal1 to TopMetal1, TopMetal2 for power only
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock, 125 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

# Packetizer clock, 62.5 MHz, asynchronous to clk
[[timing.clock]]
name = "pkt_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.3]

# Scan shift, 25 MHz, on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Beam link: the azimuth processor's side keeps its 3.8 ns, both ways, which leaves 4.2 ns of the core period
[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# Stack link: the receiver's side takes 7.2 ns of the packetizer period, both ways
[[timing.port]]
name = "stack_*"
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

# Scan ports in functional mode, where they carry no data: a quarter of the core period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port in scan shift: a quarter of the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every port: a mid-size driver and a block-to-block load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput with the footprint advancing: the lanes together take a beam every 64 core cycles, 1.95 million
# beams a second at 8.0 ns
[[goal]]
figure = "bench_cycles_per_beam"
max = 64.0

# Throughput with a receding footprint, where each new location waits for the drain of the one before it: held
# to the 104 MHz grade's 89.2 core cycles a beam, though the drain's clock stays at 62.5 MHz
[[goal]]
figure = "bench_reversed_cycles_per_beam"
max = 89.2

# Outline at 52% of the top's free area (core less lanes, banks and keep-out), from the grade's routed top of
# 855,649 um2 of cells: free area 1.66 mm2, four lanes 4.62 mm2, eight banks 2.11 mm2, the keep-out a
# twenty-fifth of the die and core margins of about 20 um, at an aspect of 1.3; held to the die of 51.5% so
# that the figure rounds to 52%, as at 104 MHz
[[goal]]
figure = "die_area_um2"
max = 9016000
