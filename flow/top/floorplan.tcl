# Top floorplan: lanes in one column or two west of centre, banks in two columns of four on the east, monitor keep-out in the north-east

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir top views.tcl]

read_netlist $synth_netlist

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Lanes by name, banks by the index of their pipe
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of $lane]]
if {[llength $lanes] != 4} {
  error "floorplan: expected 4 instances of $lane, found [llength $lanes]"
}
set banks {}
foreach inst [instances_of $bank] {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: bank [$inst getName] has no pipe index"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected banks 0 to 7, found [lsort [dict keys $banks]]"
}

set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set site_width 0.48
set row_height 3.78

# Outline from the parts, west to east: west strip, lanes, crossbar strip, bank block. Lanes and banks
# get two tracks or sites of room each way for their snap to the track grid. The bank block is two
# columns of four upright banks with horizontal pin channels, or four columns of two turned banks with
# vertical pin channels; in both, each pin channel is faced by the pin edges of two rows or columns and
# the banks stand back to back across bank_gap elsewhere.
set lane_rows [expr {4 / $lane_columns}]
set lanes_width [expr {$lane_columns * $lane_width + ($lane_columns - 1) * $lane_channel}]
set lanes_height [expr {$lane_rows * $lane_height + ($lane_rows - 1) * $lane_channel + 2 * 0.42}]
if {$bank_arrangement eq "upright"} {
  set banks_width [expr {2 * $bank_width + $bank_gap}]
  set banks_height [expr {4 * $bank_height + 2 * $pin_channel + $bank_gap}]
} elseif {$bank_arrangement eq "turned"} {
  set banks_width [expr {4 * $bank_height + 2 * $pin_channel + $bank_gap}]
  set banks_height [expr {2 * $bank_width + $bank_gap}]
} else {
  error "floorplan: bank arrangement $bank_arrangement is neither upright nor turned"
}
set core_width [expr {$west_strip + $lanes_width + $crossbar_strip + $banks_width + 4 * $site_width}]
set core_height [expr {max($lanes_height + $north_strip, ($core_margin_y + $banks_height + $drain_strip) / (1.0 - $keepout_fraction) - 2 * $core_margin_y)}]

# The lanes set the height; a die still wider than the aspect allows grows in height, a narrow one in its crossbar strip
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
if {$die_width / $die_height > $aspect_target + $aspect_tolerance} {
  set die_height [expr {$die_width / ($aspect_target + $aspect_tolerance)}]
} elseif {$die_width / $die_height < $aspect_target - $aspect_tolerance} {
  set crossbar_strip [expr {$crossbar_strip + ($aspect_target - $aspect_tolerance) * $die_height - $die_width}]
  set die_width [expr {($aspect_target - $aspect_tolerance) * $die_height}]
}
set core_width [snap [expr {$die_width - 2 * $core_margin_x}] $site_width]
set core_height [snap [expr {$die_height - 2 * $core_margin_y}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
if {$die_width / $die_height > $aspect_target + $aspect_tolerance + 1e-9} {
  set core_height [expr {$core_height + $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
}
# Snapping can also leave the die just narrower than the aspect allows
while {$die_width / $die_height < $aspect_target - $aspect_tolerance - 1e-9} {
  set core_width [expr {$core_width + $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin_x}]
}
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Lanes: u_lane0 and u_lane1 in the west column, south first, centred in height. Origins stay on the
# Metal2 and Metal3 tracks (0.48 x 0.42 um), so that the lanes' pins meet the top's tracks, and the
# channels are rounded down.
set lanes_left [snap [expr {$core_left + $west_strip}] $site_width]
set lanes_bottom [snap [expr {$core_bottom + ($core_height - $north_strip - $lanes_height) / 2}] 0.42]
set index 0
foreach inst $lanes {
  set column [expr {$index / $lane_rows}]
  set row [expr {$index % $lane_rows}]
  set x [snap_down [expr {$lanes_left + $column * ($lane_width + $lane_channel)}] $site_width]
  set y [snap_down [expr {$lanes_bottom + $row * ($lane_height + $lane_channel)}] 0.42]
  place_macro -macro_name [$inst getName] -orientation R0 -exact -location [list $x $y]
  incr index
}

# Banks against the core's east edge, from the south. Upright: column b mod 2, row b / 2, and in each pair
# of rows the lower bank is mirrored so that both pin edges face the pin channel between them. Turned:
# column b mod 4, row b / 4, and in each pair of columns the western bank has its pins east (R90) and the
# eastern one west (R270), facing the pin channel between them.
set banks_left [snap_down [expr {$core_right - $banks_width}] $site_width]
set bank_orientations {}
dict for {index inst} $banks {
  if {$bank_arrangement eq "upright"} {
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set x [expr {$banks_left + $column * ($bank_width + $bank_gap)}]
    set y [expr {$core_bottom + ($row / 2) * (2 * $bank_height + $pin_channel + $bank_gap) + ($row % 2) * ($bank_height + $pin_channel)}]
    set orientation [expr {$row % 2 ? "R0" : "MX"}]
  } else {
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    set x [expr {$banks_left + ($column / 2) * (2 * $bank_height + $pin_channel + $bank_gap) + ($column % 2) * ($bank_height + $pin_channel)}]
    set y [expr {$core_bottom + $row * ($bank_width + $bank_gap)}]
    set orientation [expr {$column % 2 ? "R270" : "R90"}]
  }
  dict set bank_orientations $index $orientation
  place_macro -macro_name [$inst getName] -orientation $orientation -exact -location [list [snap_down $x $site_width] [snap $y 0.01]]
}

set macro_insts [concat $lanes [dict values $banks]]
foreach inst $macro_insts {
  $inst setPlacementStatus FIRM
}

# Rows stop short of every macro by the halo, and of the lanes' tops and bottoms by the channel row
# gap. The banks get their full halo back from blockages.
cut_rows -halo_width_x $macro_halo -halo_width_y $channel_row_gap
dict for {index inst} $banks {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

# Monitor keep-out: no cells, and no wires below TopMetal2
# Its west and south edges are rounded outward to the site and row grid, so that rows and rails
# end on the manufacturing grid
set keepout_left [expr {$core_left + [snap_down [expr {$die_width * (1.0 - $keepout_fraction) - $core_left}] $site_width]}]
set keepout_bottom [expr {$core_bottom + [snap_down [expr {$die_height * (1.0 - $keepout_fraction) - $core_bottom}] $row_height]}]
create_blockage -region [list $keepout_left $keepout_bottom $die_width $die_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [ord::microns_to_dbu $keepout_left] [ord::microns_to_dbu $keepout_bottom] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
}

# Rows that reach into the keep-out end at its west edge, so that no rail runs there
set keepout_x [ord::microns_to_dbu $keepout_left]
set keepout_y [ord::microns_to_dbu $keepout_bottom]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  lassign [$row getOrigin] x y
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x - $x) / $spacing}]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $x $y $orient $direction $sites $spacing
  }
}

# Pins: beam link and scan inputs west, stack link and scan outputs east below the keep-out
set west_pins [get_ports $west_ports]
set east_pins [get_ports $east_ports]
set east_top [expr {$keepout_bottom - $macro_halo}]
set_io_pin_constraint -pin_names $west_pins -region "left:$core_bottom-$core_top"
set_io_pin_constraint -pin_names $east_pins -region "right:$core_bottom-$east_top"
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance $pin_spacing

# Macros must lie in the core, apart, clear of the keep-out, upright or mirrored
set core [$block getCoreArea]
set boxes {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
    error "floorplan: [$inst getName] reaches into the keep-out"
  }
  set allowed [expr {[[$inst getMaster] getName] eq $bank && $bank_arrangement eq "turned" ? {R90 R270} : {R0 MX}}]
  if {[$inst getOrient] ni $allowed} {
    error "floorplan: [$inst getName] is placed [$inst getOrient], not [join $allowed { or }]"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps another macro"
    }
  }
  lappend boxes $box
  puts "floorplan: [$inst getName] [$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]]"
}

# Channels between the lanes: at most the specification's 30 um
set channels {}
set boxes [lmap inst $lanes { $inst getBBox }]
for {set index 0} {$index < 4} {incr index} {
  set box [lindex $boxes $index]
  if {$index % $lane_rows != $lane_rows - 1} {
    lappend channels [microns [expr {[[lindex $boxes [expr {$index + 1}]] yMin] - [$box yMax]}]]
  }
  if {$index + $lane_rows < 4} {
    lappend channels [microns [expr {[[lindex $boxes [expr {$index + $lane_rows}]] xMin] - [$box xMax]}]]
  }
}
foreach channel $channels {
  if {$channel > $lane_channel_limit} {
    error "floorplan: a lane channel is $channel um wide, over $lane_channel_limit um"
  }
}
puts "floorplan: lane channels [join $channels {, }] um"

# Free area and utilization: cells over the core less lanes, banks and keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_area [expr {($core_right - $keepout_left) * ($core_top - $keepout_bottom)}]
set free_area [expr {$core_width * $core_height - $macro_area - $keepout_area}]
set figures [list \
  die_um "$die_width x $die_height" \
  aspect [format %.3f [expr {$die_width / $die_height}]] \
  core_um "$core_width x $core_height" \
  core_mm2 [format %.3f [expr {$core_width * $core_height / 1e6}]] \
  macro_mm2 [format %.3f [expr {$macro_area / 1e6}]] \
  keepout_mm2 [format %.3f [expr {$keepout_area / 1e6}]] \
  free_mm2 [format %.3f [expr {$free_area / 1e6}]] \
  cell_mm2 [format %.3f [expr {$cell_area / 1e6}]] \
  utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]] \
  crossbar_strip_um [format %.1f $crossbar_strip]]
set handle [open $report_dir/floorplan.area.rpt w]
foreach {key value} $figures {
  puts "floorplan: $key $value"
  puts $handle "$key $value"
}
close $handle

report_design_area
save_stage floorplan
