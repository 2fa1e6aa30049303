# Spare cells in clusters over the rows, for changes in metal alone

# Row stretches as {x0 x1 y} in database units, less the stretches that placement blockages cover
proc free_row_spans {} {
  set block [ord::get_db_block]
  set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach blocked $blockages {
      if {[$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {[$blocked xMax] <= $x0 || [$blocked xMin] >= $x1} {
          lappend cut $piece
          continue
        }
        if {[$blocked xMin] > $x0} {
          lappend cut [list $x0 [$blocked xMin]]
        }
        if {[$blocked xMax] < $x1} {
          lappend cut [list [$blocked xMax] $x1]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lappend spans [list {*}$piece [$box yMin]]
    }
  }
  return $spans
}

# Cluster places: a grid of the given pitch over the core, each point moved to the nearest row stretch
# that holds a whole cluster, and dropped where an earlier cluster stands within half a pitch
proc spare_sites {pitch width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch_dbu [ord::microns_to_dbu $pitch]
  set spans [lmap span [free_row_spans] { if {[lindex $span 1] - [lindex $span 0] >= $width} { set span } else continue }]
  set columns [expr {max(1, int(ceil(double([$core dx]) / $pitch_dbu)))}]
  set rows [expr {max(1, int(ceil(double([$core dy]) / $pitch_dbu)))}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
      set best {}
      set best_distance 1e30
      foreach span $spans {
        lassign $span x0 x1 span_y
        set site_x [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set distance [expr {hypot($site_x + $width / 2 - $x, $span_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list [expr {int($site_x)}] $span_y]
        }
      }
      if {![llength $best] || $best_distance > $pitch_dbu} {
        continue
      }
      set crowded 0
      foreach site $sites {
        if {hypot([lindex $site 0] - [lindex $best 0], [lindex $site 1] - [lindex $best 1]) < $pitch_dbu / 2} {
          set crowded 1
        }
      }
      if {!$crowded} {
        lappend sites $best
      }
    }
  }
  return $sites
}

# One cluster a site, its cells side by side in a row. Every input is tied low through tie cells of at
# most the tie fanout and every output is left open. Names give the cluster, the cell and its number,
# as spare_3_nand2_1, and the spares are kept from repair and removal.
proc place_spares {pitch mix tie_cell tie_fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set width 0
  set tie_master [$db findMaster $tie_cell]
  set inputs 0
  foreach {cell count} $mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    incr width [expr {$count * [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr inputs $count
      }
    }
  }
  set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
  incr width [expr {$ties * [$tie_master getWidth]}]

  set sites [spare_sites $pitch $width]
  set cluster 0
  set placed 0
  foreach site $sites {
    lassign $site x y
    set x [expr {$x / $site_width * $site_width}]
    set tie_nets {}
    for {set tie 0} {$tie < $ties} {incr tie} {
      set inst [odb::dbInst_create $block $tie_master "spare_${cluster}_tie_$tie"]
      set net [odb::dbNet_create $block "spare_${cluster}_low_$tie"]
      [$inst findITerm L_LO] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr x [$tie_master getWidth]
      lappend tie_nets $net
    }
    set load 0
    foreach {cell count} $mix {
      set master [$db findMaster $cell]
      regsub {^sg13g2_} $cell {} short
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master "spare_${cluster}_${short}_$index"]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [lindex $tie_nets [expr {$load / $tie_fanout}]]
            incr load
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![[$inst getMaster] isSequential]} {
          $inst setDoNotTouch 1
        }
        incr x [$master getWidth]
        incr placed
      }
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    incr cluster
  }
  puts "spares: $placed cells in $cluster clusters of [format %.1f [ord::dbu_to_microns $width]] um, pitch $pitch um"
  return $cluster
}
