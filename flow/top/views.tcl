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

# Longest clock tree path of the lane's view at one corner, looked up at a slew on its clock pin, linear between
# the table's slews and held at its ends
proc lane_clock_tree_path {corner slew} {
  set handle [open $::lane_views/${::lane}_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> template values]} {
    error "views: no clock tree path in the lane's $corner view"
  }
  set pattern {lu_table_template\(TEMPLATE\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\s*\(\s*"([^"]+)"}
  if {![regexp [string map [list TEMPLATE $template] $pattern] $text -> index]} {
    error "views: the clock tree path of the lane's $corner view has no slew index"
  }
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  if {[llength $slews] != [llength $delays]} {
    error "views: the clock tree path of the lane's $corner view has [llength $delays] values for [llength $slews] slews"
  }

  if {$slew <= [lindex $slews 0]} {
    return [lindex $delays 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set upper [lindex $slews $i]
    if {$slew <= $upper} {
      set lower [lindex $slews $i-1]
      set share [expr {($slew - $lower) / ($upper - $lower)}]
      return [expr {[lindex $delays $i-1] + $share * ([lindex $delays $i] - [lindex $delays $i-1])}]
    }
  }
  return [lindex $delays end]
}

# The lane's own insertion delay at one corner: the mean clock arrival at its registers behind a sharp edge, which
# the session that wrote the view measured, and the growth of the view's longest clock tree path from a sharp edge
# to the slew on the clock pin (about 0.1 ns at the slew that the top's branch gives). The longest path itself lies
# about 0.1 ns after the mean on the lane's extracted wires, so balancing on it would leave the lanes early.
proc lane_insertion {corner {slew 0.0}} {
  set file $::lane_views/${::lane}_$corner.clock.rpt
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {mean register arrival (-?[0-9.]+) ns} $text -> mean]} {
    error "views: no mean register arrival in $file"
  }
  expr {$mean + [lane_clock_tree_path $corner $slew] - [lane_clock_tree_path $corner 0.0]}
}

# Arrival of clk at each lane's registers at one corner, from the arrival and slew at its clock pin: a list of
# arrival, slew and insertion delay for each lane
proc lane_register_arrivals {corner} {
  set arrivals {}
  foreach inst [get_cells -filter "ref_name == $::lane"] {
    set pin [get_pins -of_objects $inst -filter "name == clk"]
    with_output_to_variable text {
      report_slews -scenes $corner -digits 4 $pin
    }
    if {![regexp {\^ -?[0-9.]+:(-?[0-9.]+)} $text -> slew]} {
      error "views: no rising slew at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $inst] [list [clock_arrival $pin $corner] $slew [lane_insertion $corner $slew]]
  }
  return $arrivals
}

# Until the tree is built, each bank's clock pin is taken as early as its planned branch, and each
# lane's as early as the lane's own insertion delay behind an ideal edge
proc plan_macro_clocks {} {
  set pins {}
  foreach inst [get_cells -hierarchical -filter "ref_name == $::bank"] {
    lappend pins [get_pins -of_objects $inst -filter "name == A_CLK"]
  }
  set_clock_latency [expr {-$::bank_clock_advance}] $pins

  set insertion [lane_insertion slow]
  set_clock_latency [expr {-$insertion}] [get_pins -of_objects [get_cells -filter "ref_name == $::lane"] -filter "name == clk"]
  puts "views: bank clocks [format %.3f -$::bank_clock_advance] ns, lane clocks [format %.3f -$insertion] ns"
}

# Placement and repair hold the scan enable low. Its tree reaches every flip-flop of the die and
# can never meet the core period from its port, but it is a constant in both sign-off modes. The test mode
# stays free, so the reset bypass that it opens is placed and repaired too.
proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

# A port's register tree: every flip-flop whose data input the port drives, or that drives the output
# port, through buffers alone, with those buffers. Timing-driven placement can split a port's net into a
# tree of buffers, so the whole tree is followed. Empty where no flip-flop is found.
proc port_register_cells {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set cells {}
  set registers 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ${::scan_cell}_* $master] && $pin eq [expr {$input ? "D" : "Q"}]} {
        lappend cells $inst
        incr registers
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend cells $inst
        lappend nets [[$inst findITerm [expr {$input ? "X" : "A"}]] getNet]
      }
    }
  }
  expr {$registers ? $cells : {}}
}

# Each bank's read data flip-flops: the one load of each read data pin, a flip-flop's data input. A read at
# 8.0 ns leaves about 0.4 ns for the wire from the pin (specification, Speed grade 125 MHz), so every other
# load, a buffer included, stops the flow. Returns pairs of the pin's iterm and the flip-flop.
proc bank_read_registers {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::bank} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
      set load [lindex $loads 0]
      if {[llength $loads] != 1 || ![[[$load getInst] getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
        error "views: [$inst getName]/[[$iterm getMTerm] getName] does not drive one flip-flop's data input alone"
      }
      lappend pairs $iterm [$load getInst]
    }
  }
  return $pairs
}

