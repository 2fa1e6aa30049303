# Range lane, from the clock tree to the views

# Clock tree
set clock_cells {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}
set clock_root_cell sg13g2_buf_16
set clock_cluster_size 8
set clock_max_skew 0.15
set clock_max_slew 0.25

# SRAM clock branches. The macros sample about 1 ns after their clock pin, so their pins run this far ahead of the
# registers' mean arrival at the slow corner.
set sram_clock_cell sg13g2_buf_16
set sram_clock_advance 0.9
set sram_clock_tolerance 0.15
set sram_clock_spacing 300.0
set sram_clock_step 0.1

# Timing repair at both corners. Extraction, the grounded fill and the other level's context took 0.03 to 0.05 ns from
# paths that repair had left at 0.05 ns, which put the twiddle products at 0.000 ns with fill, so repair keeps more.
set setup_margin 0.2
set hold_margin 0.1

# Routing
set route_layers Metal2-Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Engineering changes. A hold margin just under zero stops hold repair from padding ends that already
# meet hold, so that a change adds buffers only where hold fails.
set eco_setup_margin 0.02
set eco_hold_margin -0.001
set eco_pin_buffer sg13g2_buf_2

# Fill, with plain fill cells only, since decap cells break the kit's rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Area recovery on global routes, in percent of the paths with slack to spare
set area_recovery 100
