# Routing, cell area and placement density in each strip and channel of the routed top, and the lane's cell area

set label "strip usage"
set report $::env(STRIP_REPORT)
set bin_size [expr {[info exists ::env(STRIP_BIN)] ? $::env(STRIP_BIN) : 50.0}]
foreach name {STRIP_DATABASE STRIP_LANE_DATABASE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$label: no database in $name"
  }
}
file mkdir [file dirname $report]

read_db $::env(STRIP_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne "rcmc"} {
  error "$label: $::env(STRIP_DATABASE) holds [$block getName], not the top"
}

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc rect_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc box_of {object} {
  rect_of [$object getBBox]
}

proc overlap {low_a high_a low_b high_b} {
  expr {max(0, min($high_a, $high_b) - max($low_a, $low_b))}
}

proc fetch {dictionary default args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return $default
}

proc percentile {sorted percent} {
  set count [llength $sorted]
  set index [expr {max(0, int(ceil($percent / 100.0 * $count)) - 1)}]
  lindex $sorted $index
}

# Macros: lanes by their master, banks are every other block
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "rcmc_lane"} {
    lappend lanes [box_of $inst]
  } else {
    lappend banks [box_of $inst]
  }
}
if {[llength $lanes] != 4 || [llength $banks] != 8} {
  error "$label: expected 4 lanes and 8 banks, found [llength $lanes] and [llength $banks]"
}
set lanes [lsort -integer -index 1 $lanes]
lassign [rect_of [$block getCoreArea]] core_left core_bottom core_right core_top

# Bank halo from the placement blockage around each bank; the keep-out is the blockage around no macro
set halo {}
set keepout {}
foreach blockage [$block getBlockages] {
  lassign [box_of $blockage] x0 y0 x1 y1
  set around {}
  foreach bank $banks {
    lassign $bank bx0 by0 bx1 by1
    if {$x0 <= $bx0 && $y0 <= $by0 && $x1 >= $bx1 && $y1 >= $by1} {
      set around $bank
    }
  }
  if {$around eq ""} {
    set keepout [list $x0 $y0 $x1 $y1]
  } else {
    lappend halo [expr {[lindex $around 0] - $x0}]
  }
}
if {[llength $halo] != 8 || $keepout eq ""} {
  error "$label: found [llength $halo] bank blockages and keep-out '$keepout'"
}
set halo [tcl::mathfunc::min {*}$halo]

# Lane column and bank field
set lanes_left [tcl::mathfunc::min {*}[lmap box $lanes {lindex $box 0}]]
set lanes_right [tcl::mathfunc::max {*}[lmap box $lanes {lindex $box 2}]]
set banks_left [expr {[tcl::mathfunc::min {*}[lmap box $banks {lindex $box 0}]] - $halo}]
set banks_top [expr {[tcl::mathfunc::max {*}[lmap box $banks {lindex $box 3}]] + $halo}]
lassign $keepout keepout_left keepout_bottom

# Regions, west to east and south to north
set regions [list west_strip [list $core_left $core_bottom $lanes_left $core_top]]
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set below [lindex $lanes [expr {$index - 1}] 3]
  set above [lindex $lanes $index 1]
  lappend regions channel_$index [list $lanes_left $below $lanes_right $above]
}
lappend regions crossbar [list $lanes_right $core_bottom $banks_left $core_top]

# A pin channel is a gap between bank rows wider than two halos; pairs of rows stand two halos apart
set rows [lsort -integer -unique [lmap box $banks {lindex $box 1}]]
set channel 0
for {set index 1} {$index < [llength $rows]} {incr index} {
  set lower [lindex $rows [expr {$index - 1}]]
  set upper [lindex $rows $index]
  set lower_top [tcl::mathfunc::max {*}[lmap box $banks {expr {[lindex $box 1] == $lower ? [lindex $box 3] : 0}}]]
  if {$upper - $lower_top > 2 * $halo} {
    incr channel
    lappend regions pin_channel_$channel [list $banks_left $lower_top $core_right $upper]
  }
}
lappend regions drain_above [list $banks_left $banks_top $core_right $keepout_bottom]
lappend regions drain_beside [list $banks_left $keepout_bottom $keepout_left $core_top]
lappend regions keepout [list $keepout_left $keepout_bottom $core_right $core_top]
set strips [dict keys $regions]

# Over the macros, for routing only
set covers {}
foreach box $lanes {
  lappend covers over_lanes $box
}
foreach box $banks {
  lappend covers over_banks $box
}

set handle [open $report w]
proc out {line} {
  puts $::handle $line
  puts "$::label: $line"
}

out "regions (um)"
out [format "  %-14s %9s %9s %9s %9s %8s %8s" region x0 y0 x1 y1 width height]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  out [format "  %-14s %9s %9s %9s %9s %8s %8s" $name [microns $x0] [microns $y0] [microns $x1] [microns $y1] \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
}
out "  bank halo [microns $halo] um"

# Cell classes by master type and by the names that each flow stage gives its cells
proc cell_class {inst} {
  set type [[$inst getMaster] getType]
  set name [$inst getName]
  if {$type eq "CORE_SPACER"} {
    return fill
  }
  if {$type eq "CORE_ANTENNACELL"} {
    return antenna
  }
  if {[regexp {^clkbuf_.*scan_en$} $name]} {
    return scan_enable_tree
  }
  if {[regexp {^(clkbuf_|lane_delay_|bank_delay_|lane_clock_root|bank_clock_root)} $name]} {
    return clock_tree
  }
  if {[regexp {^hold\d} $name]} {
    return hold
  }
  if {[regexp {^(rebuffer|fanout|load_slew|max_cap|max_length|wire|input|output)\d} $name]} {
    return repair
  }
  return logic
}

# Units from the register names that synthesis kept; its other cells carry no hierarchy
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_stacker\.g_bank\[\d+\]\.u_pipe\.} $name]} {
    return bank_pipes
  }
  if {[regexp {^u_stacker\.} $name]} {
    return crossbar
  }
  if {[regexp {^u_(core|packet)_reset\.} $name]} {
    return resets
  }
  if {[regexp {^u_([a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return rest
}

# Cells by region and class
set cells {}
set unit {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  set class [cell_class $inst]
  set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  dict set cells $inst [list $region $class $area [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  if {$class in {logic hold repair}} {
    dict set unit $inst [unit_of [$inst getName]]
  }
}

# Units of the unnamed cells: each takes the unit that most of its neighbours hold, over nets of at most
# 24 pins. Scan pins are left out, since the chains are stitched by location and cross units.
set fanout_limit 24
set neighbours {}
dict for {inst name} $unit {
  if {$name ne ""} {
    continue
  }
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $fanout_limit} {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $unit $other_inst] && [[$other getMTerm] getName] ni {SCD SCE}} {
        lappend found $other_inst
      }
    }
  }
  dict set neighbours $inst $found
}
set unnamed [dict size $neighbours]
for {set pass 1} {$pass <= 100} {incr pass} {
  set changes {}
  dict for {inst found} $neighbours {
    set votes {}
    foreach other $found {
      set name [dict get $unit $other]
      if {$name ne ""} {
        dict incr votes $name
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
      lappend changes $inst $best
    }
  }
  foreach {inst name} $changes {
    dict set unit $inst $name
    dict unset neighbours $inst
  }
  if {![llength $changes]} {
    break
  }
}
set unattributed [dict size $neighbours]
dict for {inst found} $neighbours {
  dict set unit $inst unattributed
}
out ""
out "unit attribution: $unnamed cells without a unit in their name, [expr {$unnamed - $unattributed}] attributed by\
  their neighbours in [expr {$pass - 1}] passes, $unattributed left without a unit"

# Cell area by region and class
set classes {logic clock_tree scan_enable_tree repair hold antenna fill}
set totals {}
dict for {inst record} $cells {
  lassign $record region class area
  dict set totals $region $class [expr {[fetch $totals 0.0 $region $class] + $area}]
  dict set totals $region count_$class [expr {[fetch $totals 0 $region count_$class] + 1}]
}
out ""
out "standard cells by region: count and area (um2), by cell centre"
out [format "  %-14s%s" region [join [lmap class $classes {format %21s $class}] ""]]
foreach name [concat $strips rest] {
  set fields {}
  foreach class $classes {
    lappend fields [format " %7d %12.0f" [fetch $totals 0 $name count_$class] [fetch $totals 0.0 $name $class]]
  }
  out [format "  %-14s%s" $name [join $fields ""]]
}

# Cell area of each unit by region, with the clock and scan enable trees as units of their own
set units {}
dict for {inst name} $unit {
  lassign [dict get $cells $inst] region class area
  dict set units $name $region [expr {[fetch $units 0.0 $name $region] + $area}]
}
dict for {inst record} $cells {
  lassign $record region class area
  if {$class in {clock_tree scan_enable_tree}} {
    dict set units $class $region [expr {[fetch $units 0.0 $class $region] + $area}]
  }
}
out ""
out "unit cell area by region (um2): registers by name, other logic, repair and hold buffers by their neighbours"
set columns [lmap name [concat $strips rest] {expr {[dict exists $totals $name] ? $name : [continue]}}]
out [format "  %-18s %10s%s" unit total [join [lmap name $columns {format %14s $name}] ""]]
foreach name [lsort [dict keys $units]] {
  set total 0.0
  set fields {}
  foreach region $columns {
    set area [fetch $units 0.0 $name $region]
    set total [expr {$total + $area}]
    lappend fields [format %14.0f $area]
  }
  out [format "  %-18s %10.0f%s" $name $total [join $fields ""]]
}

# Routing: signal and clock wires by layer and region. Use is the centre-line length over the region's tracks
# times their length; a cut counts the wires that cross one line across the layer's direction.
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ne "TopMetal2"} {
    lappend layers [$layer getName]
  }
}
set pitch {}
set grid {}
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  set name [$layer getName]
  if {$name ni $layers} {
    continue
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set lines [$track_grid getGridY]
  } else {
    set lines [$track_grid getGridX]
  }
  dict set grid $name $lines
  dict set pitch $name [expr {[lindex $lines 1] - [lindex $lines 0]}]
}
out ""
out "track pitch of the preferred direction (um): [join [lmap {name step} $pitch {format "%s %s" $name [microns $step]}] {, }]"

proc tracks_between {layer low high} {
  set count 0
  foreach line [dict get $::grid $layer] {
    if {$line >= $low && $line < $high} {
      incr count
    }
  }
  return $count
}

# Regions in which each net has a cell pin: a wire of a net without one only passes through
set net_regions {}
foreach net [$block getNets] {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $cells $inst]} {
      set region [lindex [dict get $cells $inst] 0]
    } else {
      lassign [box_of $iterm] x0 y0 x1 y1
      set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    dict set found $region 1
  }
  dict set net_regions [$net getId] [dict keys $found]
}

set areas [concat $regions $covers]
set length {}
set intervals {}
set layer_total {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set net_id [$net getId]
  set pinned [dict get $net_regions $net_id]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia] || [$walker isPatch]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {$x1 - $x0 >= $y1 - $y0} {
      set half [expr {($y1 - $y0) / 2}]
      set horizontal 1
      set along_low [expr {$x0 + $half}]
      set along_high [expr {$x1 - $half}]
      set across [expr {($y0 + $y1) / 2}]
    } else {
      set half [expr {($x1 - $x0) / 2}]
      set horizontal 0
      set along_low [expr {$y0 + $half}]
      set along_high [expr {$y1 - $half}]
      set across [expr {($x0 + $x1) / 2}]
    }
    dict set layer_total $layer [expr {[fetch $layer_total 0 $layer] + $along_high - $along_low}]
    foreach {name box} $areas {
      lassign $box bx0 by0 bx1 by1
      if {$horizontal} {
        if {$across < $by0 || $across >= $by1} {
          continue
        }
        set low [expr {max($along_low, $bx0)}]
        set high [expr {min($along_high, $bx1)}]
      } else {
        if {$across < $bx0 || $across >= $bx1} {
          continue
        }
        set low [expr {max($along_low, $by0)}]
        set high [expr {min($along_high, $by1)}]
      }
      if {$high <= $low} {
        continue
      }
      dict set length $name $layer [expr {[fetch $length 0 $name $layer] + $high - $low}]
      if {$horizontal == ([[$shape getTechLayer] getDirection] eq "HORIZONTAL") && $name in $strips} {
        dict lappend intervals $name,$layer,[expr {$name ni $pinned}],$net_id,$across $low $high
      }
    }
  }
}

# Largest crossing count of each region and layer, of every net and of the nets that only pass through.
# Pieces of one net on one track are merged first.
set crossing {}
foreach key [dict keys $intervals] {
  lassign [split $key ,] name layer through
  set pieces {}
  foreach {low high} [dict get $intervals $key] {
    lappend pieces [list $low $high]
  }
  set merged {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  foreach piece $merged {
    lassign $piece low high
    dict lappend crossing $name,$layer [list $low 1] [list $high -1]
    if {$through} {
      dict lappend crossing $name,$layer,through [list $low 1] [list $high -1]
    }
  }
}
unset intervals

# Power and ground wires in the layer's direction that cross a region's middle take their tracks, with the
# layer's spacing to either side
set power {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      lappend power [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

proc most_crossing {events start} {
  set most 0
  set most_at $start
  set count 0
  foreach event [lsort -integer -index 0 [lsort -integer -index 1 $events]] {
    lassign $event at change
    incr count $change
    if {$count > $most} {
      set most $count
      set most_at $at
    }
  }
  list $most $most_at
}

proc power_tracks {layer box} {
  lassign $box x0 y0 x1 y1
  set tech_layer [$::tech findLayer $layer]
  set keep [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set middle [expr {$horizontal ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  set taken {}
  foreach wire $::power {
    lassign $wire wire_layer wx0 wy0 wx1 wy1
    if {$wire_layer ne $layer} {
      continue
    }
    if {$horizontal} {
      if {$wx1 - $wx0 < $wy1 - $wy0 || $wx0 > $middle || $wx1 < $middle} {
        continue
      }
      set low [expr {max($y0, $wy0 - $keep)}]
      set high [expr {min($y1, $wy1 + $keep)}]
    } else {
      if {$wy1 - $wy0 < $wx1 - $wx0 || $wy0 > $middle || $wy1 < $middle} {
        continue
      }
      set low [expr {max($x0, $wx0 - $keep)}]
      set high [expr {min($x1, $wx1 + $keep)}]
    }
    foreach line [dict get $::grid $layer] {
      if {$line > $low && $line < $high} {
        dict set taken $line 1
      }
    }
  }
  dict size $taken
}

out ""
out "routing by region and layer: signal and clock wires (um), use against the region's tracks, and the"
out "largest count of wires across one cut against the tracks of that cut, less those that power takes; through"
out "counts only the nets without a cell pin in the region, at their own worst cut"
out [format "  %-14s %-9s %-4s %11s %12s %6s %6s %10s %6s %6s %6s %7s" region layer dir wire_um track_um use% cut at_um tracks power cut% through]
set reported {}
foreach {name box} $regions {
  dict lappend reported $name $box
}
foreach {name box} $covers {
  dict lappend reported $name $box
}
dict for {name boxes} $reported {
  foreach layer $layers {
    set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    set track_length 0.0
    foreach part $boxes {
      lassign $part x0 y0 x1 y1
      if {$horizontal} {
        set track_length [expr {$track_length + double([tracks_between $layer $y0 $y1]) * ($x1 - $x0)}]
      } else {
        set track_length [expr {$track_length + double([tracks_between $layer $x0 $x1]) * ($y1 - $y0)}]
      }
    }
    set wire [fetch $length 0 $name $layer]
    set use [expr {$track_length > 0 ? 100.0 * $wire / $track_length : 0.0}]
    if {$name in $strips} {
      set box [lindex $boxes 0]
      lassign $box x0 y0 x1 y1
      set tracks [expr {$horizontal ? [tracks_between $layer $y0 $y1] : [tracks_between $layer $x0 $x1]}]
      set taken [power_tracks $layer $box]
      lassign [most_crossing [fetch $crossing {} $name,$layer] [expr {$horizontal ? $x0 : $y0}]] most most_at
      set through [lindex [most_crossing [fetch $crossing {} $name,$layer,through] 0] 0]
      set free [expr {$tracks - $taken}]
      set cut_use [expr {$free > 0 ? 100.0 * $most / $free : 0.0}]
      out [format "  %-14s %-9s %-4s %11.0f %12.0f %6.1f %6d %10s %6d %6d %6.1f %7d" $name $layer \
        [expr {$horizontal ? "H" : "V"}] [expr {$wire / $dbu}] [expr {$track_length / $dbu}] $use $most \
        [microns $most_at] $tracks $taken $cut_use $through]
    } else {
      out [format "  %-14s %-9s %-4s %11.0f %12.0f %6.1f" $name $layer [expr {$horizontal ? "H" : "V"}] \
        [expr {$wire / $dbu}] [expr {$track_length / $dbu}] $use]
    }
  }
}

# Everything outside the named regions and macros, the core margin included
foreach layer $layers {
  set inside 0
  foreach name [dict keys $length] {
    set inside [expr {$inside + [fetch $length 0 $name $layer]}]
  }
  set rest [expr {[fetch $layer_total 0 $layer] - $inside}]
  out [format "  %-14s %-9s %-4s %11.0f %12s %6s   (all regions: %.0f um)" rest $layer "" [expr {$rest / $dbu}] "" "" \
    [expr {[fetch $layer_total 0 $layer] / $dbu}]]
}

# Placement density in bins of about bin_size um in each region: cell area over row area, fill left out.
# Bins with rows on under a quarter of their area are left out, as their figure rests on a sliver of row.
set row_boxes [lmap row [$block getRows] {box_of $row}]
set blocked_rows 0.0
foreach blockage [$block getBlockages] {
  lassign [box_of $blockage] bx0 by0 bx1 by1
  foreach row $row_boxes {
    lassign $row x0 y0 x1 y1
    set blocked_rows [expr {$blocked_rows + double([overlap $x0 $x1 $bx0 $bx1]) * [overlap $y0 $y1 $by0 $by1]}]
  }
}
out ""
out "placement density: cell area over row area in bins of about $bin_size um, fill and bins under a quarter row left out"
out [format "  row area under placement blockages: %.0f um2" [expr {$blocked_rows / $dbu / $dbu}]]

set bin_dbu [expr {$bin_size * $dbu}]
set bins {}
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / $bin_dbu))}]
  set bin_rows [expr {max(1, round(($y1 - $y0) / $bin_dbu))}]
  set width [expr {double($x1 - $x0) / $columns}]
  set height [expr {double($y1 - $y0) / $bin_rows}]
  dict set geometry $name [list $x0 $y0 $width $height $columns $bin_rows]
  foreach row $row_boxes {
    lassign $row rx0 ry0 rx1 ry1
    if {$rx1 <= $x0 || $rx0 >= $x1 || $ry1 <= $y0 || $ry0 >= $y1} {
      continue
    }
    for {set j 0} {$j < $bin_rows} {incr j} {
      set low [expr {$y0 + $j * $height}]
      set dy [overlap $ry0 $ry1 $low [expr {$low + $height}]]
      if {$dy <= 0} {
        continue
      }
      for {set i 0} {$i < $columns} {incr i} {
        set left [expr {$x0 + $i * $width}]
        set dx [overlap $rx0 $rx1 $left [expr {$left + $width}]]
        if {$dx > 0} {
          dict set bins $name $i,$j rows [expr {[fetch $bins 0.0 $name $i,$j rows] + double($dx) * $dy / $dbu / $dbu}]
        }
      }
    }
  }
}
dict for {inst record} $cells {
  lassign $record region class area x y
  if {$class eq "fill" || ![dict exists $geometry $region]} {
    continue
  }
  lassign [dict get $geometry $region] x0 y0 width height columns bin_rows
  set i [expr {min($columns - 1, int(($x - $x0) / $width))}]
  set j [expr {min($bin_rows - 1, int(($y - $y0) / $height))}]
  set owner [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : $class}]
  dict set bins $region $i,$j cells [expr {[fetch $bins 0.0 $region $i,$j cells] + $area}]
  dict set bins $region $i,$j unit,$owner [expr {[fetch $bins 0.0 $region $i,$j unit,$owner] + $area}]
}

proc density_line {name values cells rows} {
  set sorted [lsort -real $values]
  if {![llength $sorted]} {
    return [format "  %-30s %5d" $name 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  format "  %-30s %5d %6.1f %6.1f %6.1f %6.1f %8.1f %10.0f" $name [llength $sorted] \
    [expr {100 * [lindex $sorted end]}] [expr {100 * [percentile $sorted 95]}] [expr {100 * [percentile $sorted 90]}] \
    [expr {100 * $mean}] [expr {$rows > 0 ? 100 * $cells / $rows : 0}] $cells
}

out [format "  %-30s %5s %6s %6s %6s %6s %8s %10s" "region or unit" bins max p95 p90 mean overall cells_um2]
set unit_bins {}
set unit_names [lsearch -all -inline -not [lsort -unique [dict values $unit]] unattributed]
foreach name $strips {
  if {![dict exists $bins $name]} {
    out [format "  %-30s %5d   (no rows)" $name 0]
    continue
  }
  set values {}
  set cell_total 0.0
  set row_total 0.0
  lassign [dict get $geometry $name] x0 y0 width height
  set bin_area [expr {$width * $height / $dbu / $dbu}]
  dict for {key bin} [dict get $bins $name] {
    set rows [fetch $bin 0.0 rows]
    set area [fetch $bin 0.0 cells]
    if {$rows < 0.25 * $bin_area} {
      continue
    }
    lappend values [expr {$area / $rows}]
    set cell_total [expr {$cell_total + $area}]
    set row_total [expr {$row_total + $rows}]

    # A unit's bins are those where it holds over half of the cell area
    dict for {field value} $bin {
      if {[string match unit,* $field] && $value > 0.5 * $area} {
        set owner [string range $field 5 end]
        if {$owner in $unit_names} {
          dict lappend unit_bins $owner,$name [expr {$area / $rows}] $area $rows
          dict lappend unit_bins $owner,all [expr {$area / $rows}] $area $rows
        }
      }
    }
  }
  out [density_line $name $values $cell_total $row_total]
}
out ""
out "density in the bins where one unit holds over half of the cell area (all cells of the bin counted)"
out [format "  %-30s %5s %6s %6s %6s %6s %8s %10s" "unit, region" bins max p95 p90 mean overall cells_um2]
foreach key [lsort [dict keys $unit_bins]] {
  set values {}
  set cell_total 0.0
  set row_total 0.0
  foreach {value area rows} [dict get $unit_bins $key] {
    lappend values $value
    set cell_total [expr {$cell_total + $area}]
    set row_total [expr {$row_total + $rows}]
  }
  out [density_line $key $values $cell_total $row_total]
}

# The lane's placed and routed cells, fill left out
ord::clear
read_db $::env(STRIP_LANE_DATABASE)
set lane_block [ord::get_db_block]
if {[$lane_block getName] ne "rcmc_lane"} {
  error "$label: $::env(STRIP_LANE_DATABASE) holds [$lane_block getName], not the lane"
}
set lane_area 0.0
set lane_count 0
foreach inst [$lane_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight]}]
  incr lane_count
}
set lane_dbu [$lane_block getDbUnitsPerMicron]
out ""
out [format "lane cell area: %.1f um2 in %d cells, fill left out" [expr {$lane_area / $lane_dbu / $lane_dbu}] $lane_count]
close $handle
puts "$label: report in $report"
