# Free area and utilization of the top: cells over the core less lanes, banks and keep-out. Fill
# cells are left out, so that the final figure counts the cells after the tree, repair and routing.

proc report_free_area {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # The keep-out is the blockage in the die's north-east corner; the others are the banks' halos
  set die [$block getDieArea]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend keepouts $box
    }
  }
  if {[llength $keepouts] != 1} {
    error "area: expected one blockage in the north-east corner for the keep-out, found [llength $keepouts]"
  }
  set box [lindex $keepouts 0]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  set keepout_area [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]

  set free_area [expr {$core_area - $macro_area - $keepout_area}]
  set figures [list \
    core_mm2 [format %.3f [expr {$core_area / 1e6}]] \
    macro_mm2 [format %.3f [expr {$macro_area / 1e6}]] \
    keepout_mm2 [format %.3f [expr {$keepout_area / 1e6}]] \
    free_mm2 [format %.3f [expr {$free_area / 1e6}]] \
    cell_um2 [format %.0f $cell_area] \
    utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]]
  set handle [open $::report_dir/$stage.area.rpt w]
  foreach {key value} $figures {
    puts "$stage: $key $value"
    puts $handle "$key $value"
  }
  close $handle
}
