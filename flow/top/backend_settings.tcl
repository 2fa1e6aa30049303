# Top level, from the clock tree to the views

source [file join $flow_dir top views.tcl]
source [file join $flow_dir top area.tcl]

# Each scene times the lanes by their own view of that corner
rename corner_files kit_corner_files

proc corner_files {corner} {
  concat [kit_corner_files $corner] [list $::lane_views/${::lane}_$corner.lib]
}

# Every stage holds the scan enable low, as placement did. The scan inputs' hold checks do not depend on
# it, so hold repair still sees the shift paths. The test mode is a constant in both sign-off modes, so
# its own paths across the die are left out, while the reset bypass that it selects stays timed from the
# reset ports.
rename read_constraints read_flow_constraints

proc read_constraints {} {
  read_flow_constraints
  hold_scan_enable
  set_false_path -from [get_ports test_mode]
}

# Clock tree
set clock_cells {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}
set clock_root_cell sg13g2_buf_16
set clock_cluster_size 8
# A leaf that gathered registers from both sides of the lane column drove 1.9 mm of wire and broke the
# 150 ps clock slew limit at the typical corner, so leaf clusters are held to a span
set clock_cluster_diameter 100
set clock_max_skew 0.15
set clock_max_slew 0.25

# Macro clock branches: banks run bank_clock_advance ahead of the registers' mean arrival at the slow
# corner, lanes their own insertion delay
set branch_cell sg13g2_buf_16
set branch_tolerance 0.15
set branch_step 0.1

# Lane clock balance on routed wires, extracted as sign-off extracts them. Each buffer of the list is tried ahead of
# the lane branch, up to balance_buffers of them.
set post_route_script $flow_dir/top/balance.tcl
set balance_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set balance_buffers 4
set balance_rounds 3
set balance_gain 0.005
set balance_tolerance 0.05
set balance_aim 0.025
# Searches on the estimate corrected by flat timing of the routed layout, each followed by flat timing again
set balance_flat_rounds 3
set branch_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}

# Timing repair at both corners. The tree, routing and change stages leave slew and load margins on long nets, since
# antenna diodes and extraction later load them further.
set setup_margin 0.05
set hold_margin 0.1
set slew_margin 10
set cap_margin 10

# Routing: TopMetal2 carries power alone
set route_layers Metal2-TopMetal1
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Engineering changes. A hold margin just under zero stops hold repair from padding ends that already
# meet hold, so that a change adds buffers only where hold fails.
set eco_setup_margin 0.02
set eco_hold_margin -0.001
set eco_pin_buffer sg13g2_buf_2

# Fill: plain fill cells only, since decap cells break the kit's M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
