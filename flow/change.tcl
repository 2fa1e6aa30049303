# Metal-only change on the final database: the patch rewires spare cells, and only the nets whose pins changed are
# routed again. Writes change.odb with its DEF, netlist, constraints and extraction.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/$level/backend_settings.tcl
source $flow_dir/../tools/route_hooks.tcl

set ::clock_tree_built 1
load_corners start
set block [ord::get_db_block]

set patch [file normalize $::env(CHANGE_PATCH)]
if {![file exists $patch]} {
  error "change: no patch $patch"
}

# Master, place, orientation and connections of every instance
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
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $connections]
  }
  return $cells
}

proc report_lines {file} {
  if {![file exists $file]} {
    error "change: report $file is missing"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  split $text "\n"
}

# Edits
set before [snapshot]
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
puts "change: patch $patch"
source $patch
if {$eco_repair} {
  error "change: the patch asks for repair, which would add or resize cells"
}
set after [snapshot]

# Only connections may differ. A cell added, removed, resized or moved stops the stage.
set faults {}
set rewired {}
set touched {}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    lappend faults "added $name"
    continue
  }
  lassign $cell master location orient connections
  lassign [dict get $before $name] old_master old_location old_orient old_connections
  if {$master ne $old_master} {
    lappend faults "resized $name"
  }
  if {$location ne $old_location || $orient ne $old_orient} {
    lappend faults "moved $name"
  }
  foreach pin [lsort -unique [concat [dict keys $connections] [dict keys $old_connections]]] {
    set net [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : ""}]
    set old_net [expr {[dict exists $old_connections $pin] ? [dict get $old_connections $pin] : ""}]
    if {$net ne $old_net} {
      lappend rewired "$name/$pin [expr {$old_net eq {} ? {open} : $old_net}] -> [expr {$net eq {} ? {open} : $net}]"
      foreach changed [list $net $old_net] {
        if {$changed ne ""} {
          dict set touched $changed 1
        }
      }
    }
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    lappend faults "removed $name"
  }
}
if {[llength $faults]} {
  error "change: not a metal-only change: [join $faults {, }]"
}

# Wires of the touched nets go, all other wires stay
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $report_dir/change.changes.rpt w]
foreach line $rewired {
  puts $handle "rewired $line"
}
foreach name $rerouted {
  puts $handle "rerouted $name"
}
close $handle
puts "change: [llength $rewired] pins rewired, [llength $rerouted] nets routed again, listed in $report_dir/change.changes.rpt"

global_route -end_incremental
detailed_route -output_drc $report_dir/change.drc.rpt -verbose 1
detailed_route -check_only -output_drc $report_dir/change.check.rpt
set violations [llength [lsearch -all -regexp [report_lines $report_dir/change.check.rpt] {^violation type:}]]
puts "change: $violations routing violations after detailed routing"
if {$violations > 0} {
  error "change: $violations routing violations remain, listed in $report_dir/change.check.rpt"
}
set antenna_nets [check_antennas -report_file $report_dir/change.antenna.rpt]
if {$antenna_nets > 0} {
  error "change: $antenna_nets nets break the antenna rules, listed in $report_dir/change.antenna.rpt"
}

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc $build_dir/final.sdc

# Extraction as the final stage does it; a negative slack or a pin over its limit at either corner stops the flow
read_corner_parasitics final
report_corners change
set misses {}
foreach line [report_lines $report_dir/change.corners.rpt] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^\S+ (\S+) (setup|hold) WNS (-?[0-9.]+|none) TNS} $line -> corner side worst]} {
    error "change: unread line in change.corners.rpt: $line"
  }
  if {$worst ne "none" && $worst < 0} {
    lappend misses "$corner $side $worst ns"
  }
}
set handle [open $report_dir/change.limits.rpt w]
foreach corner [dict keys $corner_libraries] {
  with_output_to_variable text {
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -digits 3
  }
  puts $handle "== $corner"
  puts $handle $text
  if {[regexp {VIOLATED} $text]} {
    lappend misses "$corner slew, capacitance or fanout (change.limits.rpt)"
  }
}
close $handle
with_output_to_variable text {
  foreach corner [dict keys $corner_libraries] {
    foreach net [lsort [dict keys $touched]] {
      if {[string match "eco_*" $net]} {
        report_checks -path_delay max -scenes $corner -through [get_nets $net] -digits 3 -format end
      }
    }
    report_checks -path_delay max -scenes $corner -to [get_pins {u_link_rx.beam_error$_DFFE_PP0P_/D}] -digits 3 -fields {cap slew}
    report_checks -path_delay min -scenes $corner -to [get_pins {u_link_rx.beam_error$_DFFE_PP0P_/D}] -digits 3
  }
}
set handle [open $report_dir/change.timing.rpt w]
puts $handle $text
close $handle
if {[llength $misses]} {
  error "change: missed after the change: [join $misses {, }]"
}
