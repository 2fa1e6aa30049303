# Nets of the final layout's paths with little slack in one sign-off mode (FILL_MODE), which the metal fill keeps clear of

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/$level/backend_settings.tcl

set mode $::env(FILL_MODE)
if {$mode ni {func shift}} {
  error "fill nets: unknown mode $mode"
}
set setup_limit $::env(FILL_SETUP_SLACK)
set hold_limit $::env(FILL_HOLD_SLACK)

set ::clock_tree_built 1
load_corners final

# The mode's own constraints in place of the flow's, which the first set_mode clears
set_mode $mode
set ::env(MODE) $mode
read_sdc $flow_dir/../constraints/$design.sdc

# The finish stage's extraction, without fill
foreach corner [dict keys $corner_libraries] {
  set spef $build_dir/final_[dict get $corner_rc $corner].spef
  if {![file exists $spef]} {
    error "fill nets: $spef is missing"
  }
  read_spef -corner $corner $spef
}

# A setup path's data nets. Fill on a hold path's data nets only adds to its hold slack, so a hold path gives the
# nets of the clock branches that its launch and capture registers do not share, whose delays set its skew, and
# from a port only the capture register's own clock net.
proc path_pins {end label} {
  set data {}
  foreach point [get_property $end points] {
    lappend data [get_full_name [get_property $point pin]] [get_property $point pin]
  }
  if {$label eq "setup"} {
    return [dict values $data]
  }
  set launch {}
  foreach pin [[$end path] pins] {
    if {![dict exists $data [get_full_name $pin]]} {
      dict set launch [get_full_name $pin] $pin
    }
  }
  set capture {}
  foreach pin [[$end target_clk_path] pins] {
    dict set capture [get_full_name $pin] $pin
  }
  if {![dict size $launch]} {
    return [list [lindex [dict values $capture] 0]]
  }
  set branches {}
  foreach {one other} [list $launch $capture $capture $launch] {
    dict for {name pin} $one {
      if {![dict exists $other $name] && [get_property $pin direction] eq "output"} {
        lappend branches $pin
      }
    }
  }
  return $branches
}

# Every net that such a path under the limit gives, up to ten paths an endpoint
set nets [dict create]
set by_check [dict create setup {} hold {}]
set lines {}
foreach corner [dict keys $corner_libraries] {
  foreach {side label limit} [list max setup $setup_limit min hold $hold_limit] {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 10 -unique_paths_to_endpoint -slack_max $limit]
    foreach end $ends {
      set path_nets {}
      foreach pin [path_pins $end $label] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          set name [get_full_name $net]
          if {$name ni $path_nets} {
            lappend path_nets $name
          }
          dict set nets $name 1
          dict set by_check $label $name 1
        }
      }
      lappend lines [format "%s %s %s slack %.3f from %s to %s nets %d" $mode $corner $label [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [llength $path_nets]]
    }
    puts [format "fill nets: %s %s %s, %d paths under %s ns" $mode $corner $label [llength $ends] $limit]
  }
}

set handle [open $report_dir/fill_nets.$mode.rpt w]
puts $handle [join $lines "\n"]
close $handle
set handle [open $build_dir/fill_nets.$mode.txt w]
foreach name [lsort [dict keys $nets]] {
  puts $handle $name
}
close $handle
puts [format "fill nets: %s, %d nets on %d paths, %d of them on setup paths and %d on hold paths" $mode [dict size $nets] \
  [llength $lines] [dict size [dict get $by_check setup]] [dict size [dict get $by_check hold]]]
