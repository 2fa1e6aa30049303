# Global routing, repair on global routes, antennas and detailed routing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/$level/backend_settings.tcl

set ::clock_tree_built 1
load_corners cts
set block [ord::get_db_block]

# The Metal5 straps lie half a strap width off the rails that they follow, so each strap via to TopMetal1 stands
# 0.38 um from the rail's own via stack, under the cut spacing of 0.42 um. Where the stack is there, the strap already
# touches its Metal5 landing, and the strap via is removed.
proc cut_boxes {wire} {
  lassign [$wire getViaXY] x y
  set boxes {}
  foreach box [[$wire getBlockVia] getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

proc cut_gap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  expr {sqrt($dx * $dx + $dy * $dy)}
}

set top_cut [[[ord::get_db] getTech] findLayer TopVia1]
set cut_spacing [$top_cut getSpacing]
set removed 0
foreach net_name {VDD VSS} {
  set stack_points {}
  set top_vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
        continue
      }
      set via [$wire getBlockVia]
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        dict set stack_points [$wire getViaXY] 1
      } elseif {[[$via getBottomLayer] getName] eq "Metal5"} {
        lappend top_vias $wire
      }
    }
  }
  set stacks {}
  set straps {}
  foreach wire $top_vias {
    if {[dict exists $stack_points [$wire getViaXY]]} {
      dict lappend stacks [lindex [$wire getViaXY] 0] [cut_boxes $wire]
    } else {
      lappend straps $wire
    }
  }
  foreach wire $straps {
    set x [lindex [$wire getViaXY] 0]
    if {![dict exists $stacks $x]} {
      continue
    }
    set clash 0
    foreach strap_cut [cut_boxes $wire] {
      foreach stack_cuts [dict get $stacks $x] {
        foreach stack_cut $stack_cuts {
          set gap [cut_gap $strap_cut $stack_cut]
          if {$strap_cut ne $stack_cut && $gap < $cut_spacing} {
            set clash 1
          }
        }
      }
    }
    if {$clash} {
      odb::dbSBox_destroy $wire
      incr removed
    }
  }
}
puts "route: $removed strap vias removed beside rail via stacks"

set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners route_global

# Repair on global routes, rerouting only the nets that it touches
global_route -start_incremental
if {[info exists slew_margin]} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
} else {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin

# Area recovery: cells that repair sized or buffered beyond what their paths need give back their slack,
# down to the setup margin, to make room for the spare cells
if {[info exists area_recovery]} {
  set area_before [rsz::design_area]
  repair_timing -recover_power $area_recovery -setup_margin $setup_margin
  puts [format "route: area recovery %.0f um2, from %.0f to %.0f um2 of cells" \
    [expr {($area_before - [rsz::design_area]) * 1e12}] [expr {$area_before * 1e12}] [expr {[rsz::design_area] * 1e12}]]
}

repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $report_dir/route.placement.rpt

estimate_parasitics -global_routing
report_corners route_repaired

# Antennas, with a margin below the kit's ratios
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose -report_file_name $report_dir/route.antenna_placement.rpt
check_antennas -report_file $report_dir/route.antenna_global.rpt

detailed_route -output_drc $report_dir/route.drc.rpt -verbose 1

# A level's own step on the routed wires, ahead of the checks
if {[info exists post_route_script]} {
  source $post_route_script
}

repair_routed_antennas route
detailed_route -check_only -output_drc $report_dir/route.check.rpt
set handle [open $report_dir/route.check.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "route: $violations violations after detailed routing"

save_stage route
