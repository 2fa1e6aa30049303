# Lane clock branch against the register tree on extracted wires, sourced by the route stage after detailed routing

set block [ord::get_db_block]

# Extraction as sign-off reads it, and the mean arrival at the top's registers on it
proc read_balance_parasitics {} {
  read_corner_parasitics balance
  file delete $::build_dir/balance.spef $::build_dir/balance_max.spef $::build_dir/balance_min.spef

  set ::register_means {}
  foreach corner [dict keys $::corner_libraries] {
    dict set ::register_means $corner [mean_clock_arrival clk $corner]
  }
}

# Lane registers less the top's registers, by corner and lane
proc lane_skews {} {
  set skews {}
  foreach corner [dict keys $::corner_libraries] {
    dict for {name values} [lane_register_arrivals $corner] {
      lassign $values arrival slew insertion
      dict set skews $corner $name [expr {$arrival + $insertion + [dict get $::lane_skew_correction $corner] \
        - [dict get $::register_means $corner]}]
    }
  }
  return $skews
}

proc worst_skew {skews {corners {}}} {
  set worst 0.0
  dict for {corner lanes} $skews {
    if {[llength $corners] && $corner ni $corners} {
      continue
    }
    dict for {name skew} $lanes {
      set worst [expr {max($worst, abs($skew))}]
    }
  }
  return $worst
}

proc report_lane_clocks {stage} {
  set lines {}
  foreach corner [dict keys $::corner_libraries] {
    set registers [dict get $::register_means $corner]
    dict for {name values} [lane_register_arrivals $corner] {
      lassign $values arrival slew insertion
      set correction [dict get $::lane_skew_correction $corner]
      lappend lines [format "%s %s %s/clk arrival %.3f slew %.3f insertion %.3f correction %+.3f lane registers %.3f registers %.3f skew %+.3f" \
        $stage $corner $name $arrival $slew $insertion $correction [expr {$arrival + $insertion + $correction}] $registers \
        [expr {$arrival + $insertion + $correction - $registers}]]
    }
  }
  set handle [open $::report_dir/$stage.lane_clock.rpt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# Trial buffer ahead of the lane branch's root, taken out again by hand
proc insert_delay {name cell} {
  set root [$::block findInst lane_clock_root]
  lassign [$root getLocation] x y
  unset_dont_touch [get_cells lane_clock_root]
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins lane_clock_root/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
  set_dont_touch [get_cells lane_clock_root]
  $::block findInst [get_full_name $inst]
}

proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  unset_dont_touch [get_cells lane_clock_root]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  set_dont_touch [get_cells lane_clock_root]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A trial's score: the worst skew over both corners where the slow corner is within the aim, that plus a step where it
# is within the tolerance, and otherwise the slow corner's skew far above any of those. The tolerance binds at the slow
# corner, and the root's sizes step by 0.05 to 0.1 ns, so the smallest skew over both corners alone picked a root that
# missed it at slow.
proc balance_score {skews} {
  set slow [worst_skew $skews slow]
  if {$slow > $::balance_tolerance} {
    return [expr {1000.0 * $slow}]
  }
  expr {($slow > $::balance_aim ? 10.0 : 0.0) + [worst_skew $skews]}
}

# The clock buffers that the tree builder put between the lane branch's root and the lanes' clock pins
proc branch_buffers {} {
  set found {}
  set nets [list [[$::block findInst lane_clock_root] findITerm X]]
  set nets [list [[lindex $nets 0] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend found $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Every size of one buffer, printed with the skews that it leaves; returns the size with the best score, and leaves
# the buffer at that size
proc best_size {inst label} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set best {}
  foreach cell $::balance_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set skews [lane_skews]
    puts [format "balance: %s %s, worst lane skew %.3f ns at slow and %.3f ns at fast" \
      $label $cell [worst_skew $skews slow] [worst_skew $skews fast]]
    if {![llength $best] || [balance_score $skews] < [lindex $best 1]} {
      set best [list $cell [balance_score $skews]]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  $inst setDoNotTouch $held
  return $best
}

# Buffers that are new or have changed size are placed with every other cell held, and their nets are routed anew
proc route_delays {insts} {
  set held {}
  foreach inst [$::block getInsts] {
    if {$inst ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect

  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/route_balance.drc.rpt -verbose 1
  read_balance_parasitics
}

unset_dont_use $clock_cells
read_balance_parasitics
report_lane_clocks route_before_balance

# The root's own size moves the branch by less than a buffer ahead of it does, so it is tried first and changed
# where another size leaves less skew
set root [$block findInst lane_clock_root]
set root_cell [[$root getMaster] getName]
set worst [balance_score [lane_skews]]
lassign [best_size $root "root"] cell skew
if {$cell ne $root_cell && $skew < $worst - $balance_gain} {
  set worst $skew
} else {
  $root setDoNotTouch 0
  $root swapMaster [[ord::get_db] findMaster $root_cell]
  $root setDoNotTouch 1
}
set resized [expr {[[$root getMaster] getName] ne $root_cell ? [list $root] : {}}]

# Each round puts one more buffer ahead of the root, tries every size of it, and keeps the size that leaves the
# smallest skew over both corners. A buffer that no longer brings the skew down is taken out again.
set added {}
global_route -start_incremental
while {[llength $added] < $balance_buffers} {
  set trial [insert_delay lane_balance [lindex $balance_cells 0]]
  set best {}
  foreach cell $balance_cells {
    $trial swapMaster [[ord::get_db] findMaster $cell]
    set skews [lane_skews]
    set skew [balance_score $skews]
    puts [format "balance: %d buffers, the last %s, worst lane skew %.3f ns at slow and %.3f ns at fast" \
      [expr {[llength $added] + 1}] $cell [worst_skew $skews slow] [worst_skew $skews fast]]
    if {![llength $best] || $skew < [lindex $best 1]} {
      set best [list $cell $skew]
    }
  }
  if {[lindex $best 1] > $worst - $balance_gain} {
    remove_delay $trial
    break
  }
  $trial swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  lappend added $trial
  set worst [lindex $best 1]
}
puts "balance: root [[$root getMaster] getName], [llength $added] buffers ahead of it: [lmap inst $added {[$inst getMaster] getName}]"

# The trials have taken the wires off the net into the root, so that net is routed anew with the buffers' own, even
# where no buffer is kept
route_delays [concat $resized $added]

# The trials time the new nets without wire, and their wires added 0.04 ns at slow once routed. On the extracted wires
# every combination of sizes of the last added buffer, the root and the branch's own buffers below it is tried, and
# the best kept where it scores better than the routed sizes. The root's and a buffer's sizes step by 0.03 to 0.15 ns
# each, so only together do they come within the aim: the root alone left the lanes 41 ps early by this estimate and
# 49 to 59 ps by flat timing. The branch buffers keep drive 4 or more, for the clock pins' slew.
set branch [branch_buffers]
set sized [concat [lrange $added end end] [list $root] $branch]
set choices [concat [lmap inst [lrange $added end end] {set balance_cells}] [list $balance_cells] \
  [lmap inst $branch {set branch_cells}]]
foreach inst [concat [list $root] $branch] {
  $inst setDoNotTouch 0
}
set combinations {{}}
foreach cells $choices {
  set longer {}
  foreach combination $combinations {
    foreach cell $cells {
      lappend longer [concat $combination [list $cell]]
    }
  }
  set combinations $longer
}

# Routing the resized buffers' nets moves the lanes again, by 0.035 ns at slow in one run, so the search repeats on
# the new wires while the slow corner is outside the aim
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set originals [lmap inst $sized {[$inst getMaster] getName}]
  set best [list $originals [balance_score [lane_skews]]]
  if {$round > 1 && [worst_skew [lane_skews] slow] <= $balance_aim} {
    break
  }
  puts "balance: round $round, [llength $combinations] combinations of [llength $sized] buffers on the routed wires"
  foreach combination $combinations {
    foreach inst $sized cell $combination {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    set skews [lane_skews]
    set slow [dict values [dict get $skews slow]]
    set fast [dict values [dict get $skews fast]]
    puts [format "balance: routed, %s, lanes %+.3f to %+.3f ns at slow and %+.3f to %+.3f ns at fast" $combination \
      [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
    if {[balance_score $skews] < [lindex $best 1] - $balance_gain} {
      set best [list $combination [balance_score $skews]]
    }
  }
  set changed {}
  foreach inst $sized cell [lindex $best 0] current $originals {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if {$cell ne $current} {
      lappend changed $inst
      puts "balance: [$inst getName] is now $cell"
    }
  }
  if {![llength $changed]} {
    break
  }

  # The incremental routing starts from the sizes that the wires were routed for
  set sizes [lmap inst $sized {[$inst getMaster] getName}]
  foreach inst $sized cell $originals {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
  global_route -start_incremental
  foreach inst $sized cell $sizes {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
  route_delays $changed
  report_lane_clocks route_round_$round
}
foreach inst [concat [list $root] $branch] {
  $inst setDoNotTouch 1
}
if {[llength $added]} {
  set_dont_touch [lmap inst $added {get_cells [$inst getName]}]
}

report_lane_clocks route
set skews [lane_skews]
dict for {name skew} [dict get $skews slow] {
  if {abs($skew) > $balance_tolerance} {
    error [format "balance: %s registers %+.3f ns from the top's at the slow corner, over %.3f" $name $skew $balance_tolerance]
  }
}
set_dont_use $clock_cells
