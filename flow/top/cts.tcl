# Top clock trees: registers of clk and pkt_clk, early branches to the banks and lanes, repair at both corners

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/top/backend_settings.tcl

load_corners detail

# Sign-off wants a buffer between every switching port and the logic behind it
buffer_ports
detailed_placement

# An inner net that keeps a port's name reads as a second driver of the port in the netlist
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename [string map {[ _ ] _} [$bterm getName]]inner
  }
}

# Port nets are held from every later repair. Setup repair once took the port buffer of pkt_rst_n out and
# left its synchronizer's flip-flops on the port itself. The clock and supply ports stay free.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$bterm getName] ni $clock_ports} {
    $net setDoNotTouch 1
  }
}

set clock_net [[$block findBTerm clk] getNet]

# Bank and lane clock pins leave the net, so that the tree is built for the registers and clock gates alone
set bank_pins {}
set lane_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $bank} {
    lappend bank_pins $iterm
  } elseif {[$master getName] eq $lane} {
    lappend lane_pins $iterm
  }
}
if {[llength $bank_pins] != 8 || [llength $lane_pins] != 4} {
  error "cts: [llength $bank_pins] bank and [llength $lane_pins] lane clock pins on clk, not 8 and 4"
}
foreach iterm [concat $bank_pins $lane_pins] {
  $iterm disconnect
}

# Register trees
unset_dont_use $clock_cells
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $report_dir/cts.tree.rpt

set tree_root {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_root [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if {[llength $tree_root] != 1} {
  error "cts: expected one tree root on clk, found [llength $tree_root]"
}
set tree_root [lindex $tree_root 0]

# Branches: a root buffer beside the clock port for the banks and one for the lanes, each net then
# buffered as a tree of its own
set port_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set branch_master [[ord::get_db] findMaster $branch_cell]
set branch_roots {}
foreach {name pins} [list bank $bank_pins lane $lane_pins] {
  set inst [odb::dbInst_create $block $branch_master ${name}_clock_root]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $clock_net
  [$inst findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $inst setLocation [expr {[$core xMin] + [ord::microns_to_dbu 5.0]}] [$port_box yMin]
  $inst setPlacementStatus PLACED
  dict set branch_roots $name [get_pins ${name}_clock_root/A]
}
clock_tree_synthesis -clk_nets {bank_clock lane_clock} -buf_list $clock_cells -root_buf $clock_root_cell \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $report_dir/cts.branches.rpt

set ::clock_tree_built 1
read_constraints
set_extraction_rules_file -flow $platform/rcx_patterns.rules
estimate_parasitics -placement

proc latest_arrival {pins corner} {
  tcl::mathfunc::max {*}[lmap iterm $pins {
    clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner
  }]
}

# Balance at the slow corner on estimated wires: the registers are made later at their root until both branches can
# run their advance ahead of them, then each branch is delayed at its own root down to its advance. Every buffer goes
# between the port and the root that it delays.
# The lanes' advance is their own insertion delay behind a sharp edge, as placement planned it. At the slew on their
# pins that leaves the lanes about 0.1 ns late on estimated wires, where the repairs below see them. Extraction slows the
# register tree far more than the short lane branch, so the route stage balances the lane branch again on extracted
# wires at both corners (balance.tcl), and only ever delays it.
set advance [dict create bank $bank_clock_advance lane [lane_insertion slow]]
set branch_pins [dict create bank $bank_pins lane $lane_pins]
set delay_cells {}

proc branch_lead {name} {
  expr {[mean_clock_arrival clk slow] - [latest_arrival [dict get $::branch_pins $name] slow]}
}

proc delay_root {pin name} {
  set index [llength $::delay_cells]
  set inst [insert_buffer -buffer_cell $::branch_cell -load_pins [list $pin] \
    -buffer_name ${name}_delay_$index -net_name ${name}_delay_$index]
  lappend ::delay_cells $inst
  estimate_parasitics -placement
  if {[llength $::delay_cells] > 30} {
    error "cts: 30 delay buffers still leave the macro clocks unbalanced"
  }
}

while {[branch_lead bank] < [dict get $advance bank] - $branch_step / 2 ||
       [branch_lead lane] < [dict get $advance lane] - $branch_step / 2} {
  delay_root $tree_root clock
}
foreach name {bank lane} {
  while {[branch_lead $name] > [dict get $advance $name] + $branch_step / 2} {
    delay_root [dict get $branch_roots $name] $name
  }
}
set_dont_touch [concat $delay_cells [get_cells {bank_clock_root lane_clock_root}]]
foreach name {bank lane} {
  puts [format "cts: %s clocks %.3f ns ahead of the registers at %.3f ns, aim %.3f" $name [branch_lead $name] \
    [mean_clock_arrival clk slow] [dict get $advance $name]]
}
puts "cts: [llength $delay_cells] delay buffers"

set_dont_use $clock_cells
report_corners cts_tree

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The router judges nets across a lane's edge only by the lane's abstract, so each lane input and each
# gate that a lane output drives gets a diode beside it
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
    # A planned control tree's net is held, and takes its diode all the same
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach target $targets {
      set diode [odb::dbInst_create $block $diode_master lane_antenna_$diodes]
      [$diode findITerm A] connect $net
      lassign [$target getAvgXY] - x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
    $net setDoNotTouch $held
  }
}
puts "cts: $diodes antenna diodes at the lanes' pins"
global_connect
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts.placement.rpt

# Bank and lane clocks against the registers' mean arrival, at both corners
set lines {}
foreach corner [dict keys $corner_libraries] {
  set mean [mean_clock_arrival clk $corner]
  set lane_arrivals [lane_register_arrivals $corner]
  foreach iterm [concat $bank_pins $lane_pins] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [clock_arrival $pin $corner]
    set line [format "cts %s %s arrival %.3f registers %.3f ahead %.3f" $corner [get_full_name $pin] \
      $arrival $mean [expr {$mean - $arrival}]]
    if {[[[$iterm getInst] getMaster] getName] eq $lane} {
      set insertion [lindex [dict get $lane_arrivals [[$iterm getInst] getName]] 2]
      append line [format " insertion %.3f lane registers %.3f" $insertion [expr {$arrival + $insertion}]]
    }
    lappend lines $line
  }
}
set handle [open $report_dir/cts.macro_clock.rpt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
foreach name {bank lane} {
  if {abs([branch_lead $name] - [dict get $advance $name]) > $branch_tolerance} {
    error "cts: the $name clocks run [format %.3f [branch_lead $name]] ns ahead at the slow corner, not [dict get $advance $name]"
  }
}

with_output_to_variable text {
  report_clock_latency -digits 3
  report_clock_skew -digits 3
}
set handle [open $report_dir/cts.latency.rpt w]
puts $handle $text
close $handle
report_stage cts
report_corners cts
save_stage cts
