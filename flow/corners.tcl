# Slow and fast scenes for the stages from the clock tree on

source $flow_dir/extraction.tcl

set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner_rc {slow max fast min}

proc corner_files {corner} {
  lassign [dict get $::corner_libraries $corner] cell_corner macro_corner
  set files [list $::lib_dir/sg13g2_stdcell_$cell_corner.lib]
  foreach macro $::macros {
    lappend files $::kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
  return $files
}

# The stage is read at the slow corner as every other stage reads it, then the fast views join as a scene of their
# own, so that repair sees hold and setup at both
proc load_corners {stage} {
  load_stage $stage
  foreach file [corner_files fast] {
    read_liberty $file
  }
  foreach corner [dict keys $::corner_libraries] {
    define_scene $corner -liberty [corner_files $corner]
  }
  set_extraction_rules_file -flow $::platform/rcx_patterns.rules
}

# One extraction of the routed layout in NAME.spef, with its max and min copies beside it, each read by its scene
proc read_corner_parasitics {name} {
  extract_kit $::build_dir/$name.spef
  foreach corner [dict keys $::corner_libraries] {
    set rc [dict get $::corner_rc $corner]
    scale_spef $::build_dir/$name.spef $::build_dir/${name}_$rc.spef $rc
    read_spef -corner $corner $::build_dir/${name}_$rc.spef
  }
}

# Worst setup and hold slack and their totals, by scene
proc report_corners {stage} {
  set lines {}
  foreach corner [dict keys $::corner_libraries] {
    foreach {side label} {max setup min hold} {
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
      }
      set worst {}
      foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
          lappend worst $slack
        }
      }
      set worst [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : "none"}]
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -group_path_count 100000 -slack_max 0 -format end
      }
      set total 0.0
      set count 0
      foreach line [split $text "\n"] {
        if {[regexp {\s(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
          set total [expr {$total + $slack}]
          incr count
        }
      }
      lappend lines [format "%s %s %s WNS %s TNS %.3f ends %d" $stage $corner $label $worst $total $count]
    }
  }
  set handle [open $::report_dir/$stage.corners.rpt w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# SRAM clock pins against the registers' mean arrival at both corners; returns the slow corner's advances
proc report_sram_clocks {stage} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set advances {}
  set handle [open $::report_dir/$stage.sram_clock.rpt w]
  foreach corner [dict keys $::corner_libraries] {
    set mean [mean_clock_arrival clk $corner]
    foreach pin $pins {
      set arrival [clock_arrival $pin $corner]
      set advance [expr {$mean - $arrival}]
      set line [format "%s %s %s arrival %.3f registers %.3f ahead %.3f" $stage $corner [get_full_name $pin] $arrival $mean $advance]
      puts $line
      puts $handle $line
      if {$corner eq "slow"} {
        lappend advances $advance
      }
    }
  }
  close $handle
  return $advances
}

# Nets of the routed layout that still break the antenna rules get diodes and are routed again, for a few
# rounds. A long net that detailed routing takes up to TopMetal1 can break the rule after global routing
# passed it. Returns the nets still breaking it.
proc repair_routed_antennas {stage} {
  set report $::report_dir/$stage.antenna.rpt
  for {set round 1} {$round <= 3} {incr round} {
    set nets [check_antennas -report_file $report]
    if {$nets == 0} {
      return 0
    }
    puts "$stage: $nets nets break the antenna rules after detailed routing, repair round $round"
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    check_placement -verbose -report_file_name $::report_dir/$stage.antenna_placement.rpt
    detailed_route -output_drc $::report_dir/$stage.antenna_drc.rpt -verbose 1
  }
  check_antennas -report_file $report
}

