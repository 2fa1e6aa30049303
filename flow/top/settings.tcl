# Top level

set design rcmc
set bank RM_IHPSG13_1P_1024x64_c2_bm_bist
set lane rcmc_lane
set macros [list $bank]
set lane_views [file dirname $build_dir]/rcmc_lane/views
if {[info exists ::env(LANE_VIEW_DIR)]} {
  set lane_views $::env(LANE_VIEW_DIR)
}
set synth_netlist [file dirname $build_dir]/rcmc/synth.v
if {[info exists ::env(TOP_NETLIST)]} {
  set synth_netlist $::env(TOP_NETLIST)
}

# Floorplan: margins on the site and row grid (0.48 x 3.78 um), channels and strips between macro edges
set core_margin_x 20.16
set core_margin_y 22.68
set macro_halo 20.0
# No rows in the channels between the lanes: no net crosses them in one column, and the grid would
# repair rows there with half-width TopMetal2 straps 4.5 um from the full ones (TM2.bR)
set channel_row_gap 20.0
# Lanes stand in one column of four, so that no lane's words or samples cross another lane; in two
# columns the nets between them overflowed the 30 um channels (runs/top_route_1.rst)
set lane_columns 1
# Channels, strips and the bank block's spacing, from the routed release 1.0 (runs/area_figures_1.rst).
# The lanes snap to the track grid, which can widen a channel by 0.4 um; the channels take whatever
# height the aspect ratio leaves over the lane column.
set lane_channel 24.0
set lane_channel_limit 30.0
set west_strip 96.0
# At 146 um the lane words jammed where the strip meets the pin channel of banks 4 to 7, and the bank
# pipes' address registers were pushed north of the banks (runs/top_outline_1.rst)
set crossbar_strip 200.0
# Rows north of the lane column. The lanes hold no buffer, so every net between the west strip and the
# crossbar strip runs round one end of the column; without these rows the top missed by 0.416 ns after routing
# at 8.0 ns (runs/speed_125_place_1.rst). At 100 um the held mapper jammed the strip's west end, and with no
# rows the crossing nets overflowed the lane channels even with repeater rows there (runs/top_outline_1.rst).
set north_strip 150.0
# Units held together from the west end of those rows, each with the gates that feed only it: name, register
# patterns, placement density. Dispatch's accounting comes first, beside the link receiver, whose accept
# decision it reads in the same cycle; the mapper follows. East of the lanes each box is held_unit_width wide.
set held_units_side north
set held_units {
  accounting {u_dispatch.promised* u_dispatch.credit* u_dispatch.group_space* u_dispatch.event_space*} 0.5
  mapper {u_mapper.*} 0.4
}
set held_unit_size 40.0
set held_unit_width 250.0
set bank_arrangement upright
set bank_gap 10.0
set pin_channel 141.0
set drain_strip 452.0
set aspect_target 1.3
set aspect_tolerance 0.05
set keepout_fraction 0.2
set pin_layer Metal3
set pin_spacing 4.2
set west_ports {clk rst_n beam_* scan_en test_mode scan_in[*]}
set east_ports {pkt_clk pkt_rst_n stack_* scan_out[*]}

# Power grid
set rail_width 0.44
set bank_strap_layer Metal5
set bank_strap_width 2.0
set bank_strap_pitch 20.16
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 75.6
set top_layer TopMetal2
set top_width 10.0
# A seventh of the lane pitch (670.32 um), so that every lane sees the straps at the same offsets and can
# hold its own TopMetal2 fill between them
set top_pitch 95.76
# The straps' centres above every lane's origin, and then every half top_pitch. The power grid sets its offset
# from the lanes' places so that the straps fall here, and the lane's fill keeps its TopMetal2 clear of them.
set lane_strap_centre 23.52

# Scan
set scan_cell sg13g2_sdfrbpq
set scan_never_last {*stage1*}
set scan_column 30.0
set lane_chains 4

# Placement
set signal_layers Metal2-TopMetal1
set place_density 0.6
set bank_clock_advance 0.9

# Control trees: name, net (a port, or a reset synchronizer's second stage), buffers, root buffer, leaf
# fanout and slew (ns). Each tree replaces what synthesis and repair put on the net. The trees take the
# strongest buffer that a data net may have: with buf_2 in the core reset's tree, its branches reached 0.6 ns
# of slew after routing and the tree took 3.4 ns of the 8.0 ns that the reset port has in shift mode.
set control_trees {
  scan_enable  scan_en                {sg13g2_buf_4} sg13g2_buf_4 8 0.4
  test_mode    test_mode              {sg13g2_buf_4} sg13g2_buf_4 8 0.4
  reset        u_core_reset.stage2    {sg13g2_buf_4} sg13g2_buf_4 8 0.4
  packet_reset u_packet_reset.stage2  {sg13g2_buf_4} sg13g2_buf_4 8 0.4
}

# Spare cells: one cluster about every pitch over the rows, each with this mix, inputs tied low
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

# A packing candidate of the study overrides the floorplan's figures above
if {[info exists ::env(TOP_CANDIDATE)]} {
  source $::env(TOP_CANDIDATE)
}
