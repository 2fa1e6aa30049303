# Views, constraints and stage databases, shared by every stage

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set report_dir $build_dir/reports
set flow_dir [file dirname [file normalize [info script]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $report_dir

source $flow_dir/$level/settings.tcl

proc read_libraries {} {
  read_liberty $::lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $::macros {
    read_liberty $::kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }

  # Drive 8 and 16 are for clock nets only, so repairs never take them
  set handle [open $::lib_dir/clock_only_cells.txt]
  set clock_only {}
  foreach line [split [read $handle] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend clock_only $line
    }
  }
  close $handle
  set_dont_use $clock_only
}

# The flow platform's technology LEF names its via rules as sign-off reads them
proc read_netlist {netlist} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach macro $::macros {
    read_lef $::kit/sg13g2_sram/lef/$macro.lef
  }
  read_libraries
  read_verilog $netlist
  link_design $::design
  read_constraints
}

# Every pattern of an SDC query must find something, so that a renamed port or pin stops the flow
proc read_constraints {} {
  set ::env(MODE) flow
  set ::sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_checked_$query
    proc ::$query {args} [format {
      set found [::sdc_checked_%1$s {*}$args]
      set patterns [lindex $args end]
      if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $args} {
        foreach pattern $patterns {
          if {![llength [::sdc_checked_%1$s {*}[lrange $args 0 end-1] $pattern]]} {
            lappend ::sdc_misses "%1$s $pattern"
          }
        }
      } elseif {![llength $found]} {
        lappend ::sdc_misses "%1$s $args"
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $::flow_dir/../constraints/$::design.sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_checked_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
  if {[llength $::sdc_misses]} {
    error "constraints: [llength $::sdc_misses] queries match nothing: [join $::sdc_misses {; }]"
  }
  source $::platform/setRC.tcl
}

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}

proc check_constrained {stage} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
  }
  set handle [open $::report_dir/$stage.unconstrained.rpt w]
  puts $handle $text
  close $handle
  if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
    error "constraints: $count unconstrained endpoints, listed in $::report_dir/$stage.unconstrained.rpt"
  }
}

proc report_stage {stage} {
  estimate_parasitics -placement
  report_design_area
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  with_output_to_variable text {
    report_design_area
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout
  }
  set handle [open $::report_dir/$stage.timing.rpt w]
  puts $handle $text
  close $handle
}
