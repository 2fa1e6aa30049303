# Range lane

set design rcmc_lane
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set macros [list $sram]

# Floorplan: 159 rows of core, and a core width that holds the routed cells at 52.9% of the core less the
# SRAMs, under the specification's 53%, with the die under its outline goal. The lane is flatter than in
# release 1.0 (1676.16 x 687.96 um) so that four of them in one column leave the top a lower die at its
# aspect ratio.
set die_width 1788.00
set die_height 646.38

# Core margins on the site and row grid (0.48 x 3.78 um)
set core_margin_x 20.16
set core_margin_y 22.68
set macro_halo 20.0
set utilization_target 0.53
set input_side left
set output_side right
# Start and drop come from dispatch beside the scheduler, east of the lane column, so they enter on the output
# side; their pad registers carry them across the lane to the beam buffer
set east_inputs {start_valid start_delay drop_valid}
set pin_layer Metal3
set pin_spacing 4.2

# Instances of the two SRAMs, found by the wrapper that holds each
set input_sram_owner u_buffer
set delay_sram_owner u_fft

# Power grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 1.6
set strap_pitch 37.8
set supply_layer TopMetal1
set supply_width 2.2
set supply_pitch 60.0

# Scan
set scan_cell sg13g2_sdfrbpq
set scan_chains 4
set scan_column 30.0
set scan_never_last {*stage1*}
set scan_port_buffer sg13g2_buf_2

# Placement
set signal_layers Metal2-Metal5
set place_density 0.62

# Control trees: name, net (a port, or a reset synchronizer's second stage), buffers, root buffer, leaf
# fanout and slew (ns). Each tree replaces what synthesis and repair put on the net.
set control_trees {
  reset       rst_n   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} sg13g2_buf_4 8 0.4
  scan_enable scan_en {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} sg13g2_buf_4 8 0.4
}

# Branches of a control tree, by tree: branch name, sink cell and pin, buffer, leaf fanout and trunk spacing
# (um). The clock gates take their clock about 1 ns ahead of the registers, which leaves too little time for
# the five levels of the scan_en tree, so their scan enables get a short branch of their own from the port.
set control_branches {
  scan_enable {clock_gates sg13g2_slgcp_1 SCE sg13g2_buf_4 4 800.0}
}

# Spare cells: one cluster about every pitch, each with this mix, inputs tied low
set spare_pitch 300.0
set spare_mix {
  sg13g2_dfrbp_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_inv_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_2 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
