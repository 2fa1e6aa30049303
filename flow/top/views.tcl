# Views of the top: the kit's cells and banks as every level reads them, and the lane's abstract

rename read_libraries read_kit_libraries

proc read_libraries {} {
  read_kit_libraries
  read_liberty $::lane_views/${::lane}_slow.lib
}

proc read_netlist {netlist} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  read_lef $::kit/sg13g2_sram/lef/$::bank.lef
  read_lef $::lane_views/$::lane.lef
  read_libraries
  read_verilog $netlist
  link_design $::design
  read_constraints
}

# Until the tree is built, each bank's clock pin is taken as early as its planned branch, and each
# lane's as early as the lane's own insertion delay, which its view gives as the longest clock tree path
proc plan_macro_clocks {} {
  set pins {}
  foreach inst [get_cells -hierarchical -filter "ref_name == $::bank"] {
    lappend pins [get_pins -of_objects $inst -filter "name == A_CLK"]
  }
  set_clock_latency [expr {-$::bank_clock_advance}] $pins

  set handle [open $::lane_views/${::lane}_slow.lib]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([0-9.]+)} $text -> insertion]} {
    error "views: no clock tree path in the lane's view"
  }
  set_clock_latency [expr {-$insertion}] [get_pins -of_objects [get_cells -filter "ref_name == $::lane"] -filter "name == clk"]
  puts "views: bank clocks [format %.3f -$::bank_clock_advance] ns, lane clocks [format %.3f -$insertion] ns"
}

# Placement and repair hold the scan enable low. Its tree reaches every flip-flop of the die and
# can never meet 9.6 ns from its port, but it is a constant in both sign-off modes. The test mode
# stays free, so the reset bypass that it opens is placed and repaired too.
proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}
