# Engineering changes and repair on the routed database, ahead of fill

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/$level/backend_settings.tcl

set ::clock_tree_built 1
load_corners route
set block [ord::get_db_block]

set eco_dir [file normalize [file join $flow_dir .. eco]]
if {[info exists ::env(ECO_DIR)] && $::env(ECO_DIR) ne ""} {
  set eco_dir [file normalize $::env(ECO_DIR)]
}
set patch [file join $eco_dir $design.tcl]

proc extract_and_report {stage} {
  read_corner_parasitics $stage
  report_corners $stage
  set handle [open $::report_dir/$stage.limits.rpt w]
  foreach corner [dict keys $::corner_libraries] {
    foreach {part options} {worst {} violators -violators} {
      with_output_to_variable text {
        report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -digits 3 {*}$options
      }
      puts $handle "== $corner $part"
      puts $handle $text
    }
  }
  close $handle
}

proc require_report {file} {
  if {![file exists $file]} {
    error "eco: report $file is missing"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# Worst slack of each corner and side, from the lines of report_corners; returns the misses
proc read_corners {stage} {
  set file $::report_dir/$stage.corners.rpt
  set misses {}
  set found 0
  foreach line [split [require_report $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\S+ (\S+) (setup|hold) WNS (-?[0-9.]+) TNS (-?[0-9.]+) ends (\d+)$} $line -> corner side worst total ends]} {
      error "eco: unread line in $file: $line"
    }
    puts "eco: $corner $side WNS $worst ns, TNS $total ns, $ends ends failing"
    incr found
    if {$worst < 0} {
      lappend misses "$corner $side $worst ns"
    }
  }
  set expected [expr {2 * [llength [dict keys $::corner_libraries]]}]
  if {$found != $expected} {
    error "eco: $file gives $found figures, not $expected"
  }
  return $misses
}

# Worst slew, capacitance and fanout of each corner and the count of pins over their limits; returns the misses.
# With margins, a worst slew or load within the level's margin of its limit counts as a miss too, since
# sign-off's extraction reads long nets a little heavier.
proc read_limits {stage {margined 0}} {
  set file $::report_dir/$stage.limits.rpt
  set misses {}
  set corner {}
  set part {}
  set kind {}
  set worst {}
  set counts {}
  foreach line [split [require_report $file] "\n"] {
    if {[regexp {^== (\S+) (worst|violators)$} $line -> corner part]} {
      set kind {}
    } elseif {[regexp {^max (slew|fanout|capacitance)$} $line -> kind]} {
      dict incr counts "$corner $kind" 0
    } elseif {$kind ne "" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack verdict]} {
      if {$part eq "worst" && ![dict exists $worst "$corner $kind"]} {
        dict set worst "$corner $kind" [list $pin $limit $value $slack]
      } elseif {$part eq "violators" && $verdict eq "VIOLATED"} {
        dict incr counts "$corner $kind"
      }
    }
  }
  foreach corner [dict keys $::corner_libraries] {
    foreach kind {slew capacitance fanout} {
      if {![dict exists $worst "$corner $kind"]} {
        error "eco: $file has no max $kind figure at the $corner corner"
      }
      lassign [dict get $worst "$corner $kind"] pin limit value slack
      set count [expr {[dict exists $counts "$corner $kind"] ? [dict get $counts "$corner $kind"] : 0}]
      puts "eco: $corner max $kind worst $value against $limit at $pin, $count pins over"
      if {$count > 0 || $slack < 0} {
        lappend misses "$corner max $kind at $count pins"
      } elseif {$margined && [info exists ::slew_margin] && $kind ne "fanout"} {
        set margin [expr {$kind eq "slew" ? $::slew_margin : $::cap_margin}]
        if {$value > $limit * (1.0 - $margin / 100.0)} {
          lappend misses "$corner max $kind within $margin% of its limit"
        }
      }
    }
  }
  return $misses
}

proc read_violations {file} {
  regexp -all -line {^violation type:} [require_report $file]
}

# Master, place, orientation, status and connections of every instance
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] $connections]
  }
  return $cells
}

proc signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Input pins over their slew limit at either corner
proc slew_violators {} {
  set pins {}
  foreach corner [dict keys $::corner_libraries] {
    with_output_to_variable text {
      report_check_types -scenes $corner -max_slew -violators -digits 3
    }
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]
          && [get_property [get_pins $name] direction] eq "input"} {
        lappend pins $name
      }
    }
  }
  lsort -unique $pins
}

# Buffer that drives one load pin from beside it, outside the edge of a macro that the pin lies on
proc buffer_beside {name buffer_name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    set step [ord::microns_to_dbu 2.0]
    set edges [list \
      [list [expr {$x - [$outline xMin]}] x [expr {[$outline xMin] - $step}]] \
      [list [expr {[$outline xMax] - $x}] x [expr {[$outline xMax] + $step}]] \
      [list [expr {$y - [$outline yMin]}] y [expr {[$outline yMin] - $step}]] \
      [list [expr {[$outline yMax] - $y}] y [expr {[$outline yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] gap axis place
    set $axis $place
  }
  insert_buffer -buffer_cell $::eco_pin_buffer -load_pins [get_pins $name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name -net_name $buffer_name
  puts "eco: buffer $buffer_name beside $name"
}

# Routed start: routing violations of the route stage, timing and limits on extracted wires
set start_violations [read_violations $report_dir/route.check.rpt]
puts "eco: $start_violations routing violations in $report_dir/route.check.rpt"
extract_and_report eco_start
set misses [concat [read_corners eco_start] [read_limits eco_start 1]]
if {$start_violations > 0} {
  lappend misses "$start_violations routing violations"
}

if {![llength $misses] && ![file exists $patch]} {
  puts "eco: nothing to repair at either corner and no patch $patch, so the routed database is kept as it is"
  set handle [open $report_dir/eco.changes.rpt w]
  puts $handle "no change"
  close $handle
  close [open $report_dir/eco.misses.rpt w]
  save_stage eco
  exit
}
if {[llength $misses]} {
  puts "eco: to repair: [join $misses {, }]"
}

set before [snapshot]
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Patch: the edits of a functional or metal-only change. A metal-only patch sets eco_repair to 0, since repair
# would add or resize cells.
set eco_repair 1
if {[file exists $patch]} {
  puts "eco: patch $patch"
  source $patch
}

# Repair on extracted wires. Repair cannot buffer a routed net along a stretch where no cell fits, such as a bank
# address that runs over two banks, so a load pin that it leaves over its slew limit gets a buffer of its own beside it.
if {$eco_repair} {
  if {[info exists slew_margin]} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  } else {
    repair_design
  }
  set index 0
  foreach pin [slew_violators] {
    buffer_beside $pin eco_pin[incr index]
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Cells that the edits left where they were are locked, so that legalization moves only new, resized and moved ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location orient status
  if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco.placement.rpt

# Changed cells, and the nets on their changed pins before and after. A new, removed, resized or moved cell
# changes all its pins.
set after [snapshot]
set changes {}
set touched {}
dict for {name cell} $after {
  lassign $cell master location orient status connections
  if {![dict exists $before $name]} {
    lappend changes "added $name $master"
    foreach net [dict values $connections] {
      dict set touched $net 1
    }
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient old_status old_connections
  set moved 0
  if {$master ne $old_master} {
    lappend changes "resized $name $old_master $master"
    set moved 1
  }
  if {$location ne $old_location || $orient ne $old_orient} {
    lappend changes "moved $name from $old_location $old_orient to $location $orient"
    set moved 1
  }
  if {$moved} {
    foreach net [concat [dict values $connections] [dict values $old_connections]] {
      dict set touched $net 1
    }
    continue
  }
  set rewired {}
  foreach pin [lsort -unique [concat [dict keys $connections] [dict keys $old_connections]]] {
    set net {}
    set old_net {}
    if {[dict exists $connections $pin]} {
      set net [dict get $connections $pin]
    }
    if {[dict exists $old_connections $pin]} {
      set old_net [dict get $old_connections $pin]
    }
    if {$net ne $old_net} {
      lappend rewired $pin
      foreach changed [list $net $old_net] {
        if {$changed ne ""} {
          dict set touched $changed 1
        }
      }
    }
  }
  if {[llength $rewired]} {
    lappend changes "rewired $name [join $rewired { }]"
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    lassign $cell master location orient status connections
    lappend changes "removed $name $master"
    foreach net [dict values $connections] {
      dict set touched $net 1
    }
  }
}

# Wires of the nets whose pins changed or moved are routed again, all others stay
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {![signal_net $net]} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $report_dir/eco.changes.rpt w]
foreach line $changes {
  puts $handle $line
}
foreach name [lsort $rerouted] {
  puts $handle "rerouted $name"
}
close $handle
foreach kind {added removed resized moved rewired} {
  puts "eco: [llength [lsearch -all $changes "$kind *"]] cells $kind"
}
puts "eco: [llength $rerouted] nets rerouted, listed in $report_dir/eco.changes.rpt"

global_route -end_incremental
detailed_route -output_drc $report_dir/eco.drc.rpt -verbose 1
detailed_route -check_only -output_drc $report_dir/eco.check.rpt
set violations [read_violations $report_dir/eco.check.rpt]
puts "eco: $violations routing violations after detailed routing"
if {$violations > 0} {
  error "eco: $violations routing violations remain, listed in $report_dir/eco.check.rpt"
}
set antenna_nets [repair_routed_antennas eco]
if {$antenna_nets > 0} {
  error "eco: $antenna_nets nets break the antenna rules, listed in $report_dir/eco.antenna.rpt"
}

# Extracted again; what is still missed stops the flow. ECO_MISSES=record writes the misses down and goes on, so
# that a first pass of a new layout reaches its GDS and the sign-off, which then fails on them.
extract_and_report eco
set misses [concat [read_corners eco] [read_limits eco]]
set handle [open $report_dir/eco.misses.rpt w]
foreach miss $misses {
  puts $handle $miss
}
close $handle
if {[llength $misses]} {
  if {[info exists ::env(ECO_MISSES)] && $::env(ECO_MISSES) eq "record"} {
    puts "eco: still missed after repair, recorded in $report_dir/eco.misses.rpt: [join $misses {, }]"
  } else {
    error "eco: still missed after repair: [join $misses {, }]"
  }
}
save_stage eco
