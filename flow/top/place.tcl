# Global placement of the top, timing driven, with design repair

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir top views.tcl]

load_stage pdn
plan_macro_clocks
hold_scan_enable

set_routing_layers -signal $signal_layers
check_constrained place

set block [ord::get_db_block]
set core [$block getCoreArea]
set lane_insts [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] $lane]
set lanes_west [tcl::mathfunc::min {*}[lmap entry $lane_insts {[[lindex $entry 0] getBBox] xMin}]]

# Units held together beside the lanes. Synthesis leaves a unit's gates without its name, and
# the placer keeps every cell that a region does not hold out of it, so each region holds the unit's
# registers and every gate whose loads lead to those registers alone. Left free, the mapper's registers and
# gates spread over 1.7 mm of these rows and the west strip, and its adders missed by 1.7 ns at placement.
proc unit_gate {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock] && [$master getType] eq "CORE"}
}

proc owned_by_unit {inst registers owned_name} {
  upvar $owned_name owned
  if {[dict exists $owned $inst]} {
    return [dict get $owned $inst]
  }
  dict set owned $inst 0
  set result 1
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$output getNet] getBTerms]]} {
      set result 0
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[dict exists $registers $next]} {
        continue
      }
      if {![unit_gate $next] || ![owned_by_unit $next $registers owned]} {
        set result 0
      }
    }
  }
  dict set owned $inst $result
  return $result
}

# Held boxes go north of the lanes from their west end, east of the lanes upward from the highest lane
# channel, where the nets that cross the column through that channel come out, or down the west strip from
# the core's top
set lanes_east [tcl::mathfunc::max {*}[lmap entry $lane_insts {[[lindex $entry 0] getBBox] xMax}]]
set lane_tops [lsort -integer [lmap entry $lane_insts {[[lindex $entry 0] getBBox] yMax}]]
set held_x $lanes_west
set held_y [tcl::mathfunc::max {*}$lane_tops]
if {$held_units_side eq "east"} {
  set held_x [expr {$lanes_east + [ord::microns_to_dbu $macro_halo]}]
  set held_y [lindex $lane_tops end-1]
} elseif {$held_units_side eq "west"} {
  set held_x [$core xMin]
  set held_y [$core yMax]
} elseif {$held_units_side ne "north"} {
  error "place: held units go north, east or west of the lanes, not $held_units_side"
}
foreach {name patterns density} $held_units {
  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set registers $inst 1
      }
    }
  }
  # Gates behind the registers' inputs, back to other registers, ports and macros
  set owned {}
  set gates {}
  set next [dict keys $registers]
  while {[llength $next]} {
    set next [lassign $next inst]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$input getNet] getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && [unit_gate $source] && ![dict exists $owned $source]
            && [owned_by_unit $source $registers owned]} {
          lappend gates $source
          lappend next $source
        }
      }
    }
  }
  set members [concat [dict keys $registers] [lsort -unique $gates]]
  set area 0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  # A small unit still gets a box that legalization can fill around taps and spares
  set least [ord::microns_to_dbu $held_unit_size]
  if {$held_units_side eq "north"} {
    set height [expr {[$core yMax] - $held_y}]
    set width [expr {max(int($area / $density / $height), $least)}]
  } elseif {$held_units_side eq "east"} {
    set width [ord::microns_to_dbu $held_unit_width]
    set height [expr {max(int($area / $density / $width), $least)}]
  } else {
    set width [expr {$lanes_west - [ord::microns_to_dbu $macro_halo] - $held_x}]
    set height [expr {max(int($area / $density / $width), $least)}]
    set held_y [expr {$held_y - $height}]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $held_x $held_y [expr {$held_x + $width}] [expr {$held_y + $height}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: %s held %s of the lanes, %d registers and %d gates in %.0f x %.0f um" $name $held_units_side \
    [dict size $registers] [llength [lsort -unique $gates]] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
  if {$held_units_side eq "north"} {
    set held_x [expr {$held_x + $width}]
  } elseif {$held_units_side eq "east"} {
    set held_y [expr {$held_y + $height}]
  }
}

# Bank read data nets are kept from every repair, so that no buffer goes between a read pin and its flip-flop
set bank_reads [bank_read_registers]
foreach {iterm register} $bank_reads {
  [$iterm getNet] setDoNotTouch 1
}

global_placement -timing_driven -density $place_density

# Pins again, now that the cells are placed. The floorplan placed them from a trial placement, which left
# beam_data[30] 921 um from its register, so each pin now follows its register along its own edge. The
# east ports stay below the keep-out, whose obstructions give its south edge.
set keepout_bottom [tcl::mathfunc::min {*}[lmap obstruction [$block getObstructions] {[$obstruction getBBox] yMin}]]
set east_top [expr {[ord::dbu_to_microns $keepout_bottom] - $macro_halo}]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region "left:$core_bottom-$core_top"
set_io_pin_constraint -pin_names [get_ports $east_ports] -region "right:$core_bottom-$east_top"
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance $pin_spacing

# Port registers beside their pins, just inside the core edge: every flip-flop whose data input a port
# drives, or that drives an output port, through buffers alone, with those buffers. Timing-driven placement
# can split a port's net into a tree of buffers, so the whole tree is followed. Detailed placement legalizes
# them there.
set moved 0
foreach bterm [$block getBTerms] {
  set cells [port_register_cells $bterm]
  if {![llength $cells]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set west [expr {[$pin_box xMin] < ([$core xMin] + [$core xMax]) / 2}]
  foreach inst $cells {
    set master [$inst getMaster]
    set x [expr {$west ? [$core xMin] : [$core xMax] - [$master getWidth]}]
    $inst setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  }
  incr moved
}
puts "place: $moved port registers moved beside their pins"

# Each bank's read data flip-flops at their pins, on the pin edge's side of the bank; detailed placement takes
# them out of the bank's halo
foreach {iterm register} $bank_reads {
  set pin_box [$iterm getBBox]
  set bank_box [[$iterm getInst] getBBox]
  set master [$register getMaster]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
  if {[$pin_box yMin] < ([$bank_box yMin] + [$bank_box yMax]) / 2} {
    set y [expr {[$bank_box yMin] - [$master getHeight]}]
  } else {
    set y [$bank_box yMax]
  }
  $register setLocation $x $y
}
puts "place: [expr {[llength $bank_reads] / 2}] bank read flip-flops moved to their pins"

# Each lane's reset register and its test-mode gate beside the lane's reset pin, just west of the lane, with
# any buffer that timing-driven placement put between them
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "place: [$net getName] has no driver"
}

foreach entry $lane_insts {
  set lane_inst [lindex $entry 0]
  set pin_box [[$lane_inst findITerm rst_n] getBBox]
  set cells {}
  set gate [net_driver [[$lane_inst findITerm rst_n] getNet]]
  while {[string match sg13g2_buf_* [[$gate getMaster] getName]]} {
    lappend cells $gate
    set gate [net_driver [[$gate findITerm A] getNet]]
  }
  lappend cells $gate
  set registers {}
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set path {}
    set driver [net_driver [$input getNet]]
    while {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      lappend path $driver
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {[[$driver getMaster] isSequential]} {
      lappend cells {*}$path
      lappend registers $driver
    }
  }
  if {[llength $registers] != 1} {
    error "place: [$lane_inst getName]/rst_n comes from [llength $registers] registers through its gate, not one"
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach inst [concat $cells $registers] {
    set master [$inst getMaster]
    set x [expr {$lanes_west - [$master getWidth] - 2 * [$master getHeight]}]
    $inst setLocation $x [expr {$y - [$master getHeight] / 2}]
    set y [expr {$y + [$master getHeight]}]
  }
}
puts "place: [llength $lane_insts] lane reset registers moved beside their lanes' reset pins"

# Reset and test control trees. The flow holds scan_en constant, so placement and repair would buffer it
# for fanout and slew alone, which gave a chain 47 deep and 17 ns to its farthest flip-flop, and repair
# strung buffers along the resets.
source $flow_dir/control_trees.tcl
build_control_trees $control_trees

estimate_parasitics -placement
repair_design

report_stage place
save_stage place
