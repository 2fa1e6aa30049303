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

# The estimate adds each lane view's insertion delay to the arrival at the lane's clock pin on the router's
# extraction. Its gap to flat timing of both levels moves with the layout, so each lane's estimate is corrected by
# the gap that flat timing of this very layout measured, by corner. The corrections stay zero until then.
set lane_corrections {}

proc lane_correction {corner name} {
  if {[dict exists $::lane_corrections $corner $name]} {
    return [dict get $::lane_corrections $corner $name]
  }
  return 0.0
}

# Lane registers less the top's registers, by corner and lane, corrected or not
proc lane_skews {{corrected 1}} {
  set skews {}
  foreach corner [dict keys $::corner_libraries] {
    dict for {name values} [lane_register_arrivals $corner] {
      lassign $values arrival slew insertion
      set correction [expr {$corrected ? [lane_correction $corner $name] : 0.0}]
      dict set skews $corner $name [expr {$arrival + $insertion + $correction - [dict get $::register_means $corner]}]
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
      set correction [lane_correction $corner $name]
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

# Commands side by side in a shell, each with its output in its own log; fails if any of them fails
proc run_side_by_side {label commands} {
  set script "status=0\n"
  set index 0
  foreach command $commands {
    append script "$command > /dev/null 2>&1 &\nrun$index=\$!\n"
    incr index
  }
  for {set job 0} {$job < $index} {incr job} {
    append script "wait \$run$job || status=1\n"
  }
  append script "exit \$status\n"
  if {[catch {exec sh -c $script} message]} {
    error "balance: $label failed ($message)"
  }
}

# Flat timing of both levels on the routed wires, made as the flat timing check makes it (scripts/flat_parasitics.tcl
# and scripts/flat_timing.tcl), in sessions of their own with the lanes' own netlist and extraction: the lanes'
# registers less the top's, by corner and lane. The sessions run two at a time and share the stage's threads.
proc flat_lane_skews {name} {
  set dir $::build_dir/balance_flat/$name
  file delete -force $dir
  file mkdir $dir
  write_db $dir/top.odb
  write_verilog $dir/top.v
  set scripts [file normalize $::flow_dir/../scripts]
  set session "$::env(FLAT_SESSION) -threads [expr {max(1, $::env(THREADS) / 2)}]"

  set commands {}
  foreach rc {max min} {
    lappend commands "FLAT_DATABASE=$dir/top.odb FLAT_SPEF=$dir/top_$rc.spef FLAT_RC=$rc\
      $session -log $dir/top_$rc.log $scripts/flat_parasitics.tcl"
  }
  run_side_by_side "extraction for flat timing, $name" $commands

  set commands {}
  foreach corner {slow fast} rc {max min} {
    lappend commands "FLAT_CLOCKS_ONLY=1 FLAT_MODE=func FLAT_CORNER=$corner FLAT_REPORT=$dir/$corner.rpt\
      FLAT_TOP_NETLIST=$dir/top.v FLAT_TOP_SPEF=$dir/top_$rc.spef\
      FLAT_LANE_NETLIST=$::env(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$::env(FLAT_DIR)/lane_$rc.spef\
      $session -log $dir/$corner.log $scripts/flat_timing.tcl"
  }
  run_side_by_side "flat timing, $name" $commands

  set skews {}
  set lines {}
  foreach corner {slow fast} {
    set handle [open $dir/$corner.rpt]
    set text [read $handle]
    close $handle
    foreach inst [get_cells -filter "ref_name == $::lane"] {
      set lane [get_full_name $inst]
      if {![regexp "flat timing func $corner: $lane registers (\\S+) ns from the top's" $text -> skew]} {
        error "balance: no flat timing of $lane at $corner in $dir/$corner.rpt"
      }
      dict set skews $corner $lane $skew
      lappend lines [format "%s %s %s flat timing skew %+.4f" $name $corner $lane $skew]
    }
  }
  foreach path [glob $dir/*.odb $dir/*.spef $dir/*.v] {
    file delete $path
  }
  set handle [open $::report_dir/$name.lane_clock.rpt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  return $skews
}

# Each lane's correction: flat timing less the uncorrected estimate on the same layout
proc calibrate {measured} {
  set estimate [lane_skews 0]
  set ::lane_corrections {}
  dict for {corner lanes} $measured {
    dict for {name skew} $lanes {
      dict set ::lane_corrections $corner $name [expr {$skew - [dict get $estimate $corner $name]}]
    }
  }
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

# The trials time the new nets without wire. On the extracted wires every combination of sizes of the last added
# buffer, the root and the branch's own buffers below it is tried, and the best kept where it scores better than the
# routed sizes. The root's and a buffer's sizes step by 0.03 to 0.15 ns each, so only together do they come within
# the aim. The branch buffers keep drive 4 or more, for the clock pins' slew.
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

# One search over every combination on the present estimate. The best is kept where it scores better than the
# routed sizes, and its changed buffers are routed anew; returns them.
proc search_sizes {label} {
  set originals [lmap inst $::sized {[$inst getMaster] getName}]
  set best [list $originals [balance_score [lane_skews]]]
  puts "balance: $label, [llength $::combinations] combinations of [llength $::sized] buffers on the routed wires"
  foreach combination $::combinations {
    foreach inst $::sized cell $combination {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    set skews [lane_skews]
    set slow [dict values [dict get $skews slow]]
    set fast [dict values [dict get $skews fast]]
    puts [format "balance: routed, %s, lanes %+.3f to %+.3f ns at slow and %+.3f to %+.3f ns at fast" $combination \
      [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
    if {[balance_score $skews] < [lindex $best 1] - $::balance_gain} {
      set best [list $combination [balance_score $skews]]
    }
  }
  set changed {}
  foreach inst $::sized cell [lindex $best 0] current $originals {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if {$cell ne $current} {
      lappend changed $inst
      puts "balance: [$inst getName] is now $cell"
    }
  }
  if {![llength $changed]} {
    return {}
  }

  # The incremental routing starts from the sizes that the wires were routed for
  set sizes [lmap inst $::sized {[$inst getMaster] getName}]
  foreach inst $::sized cell $originals {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
  global_route -start_incremental
  foreach inst $::sized cell $sizes {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
  route_delays $changed
  return $changed
}

# Routing the resized buffers' nets moves the lanes again, so the search repeats on the new wires while the slow
# corner is outside the aim
for {set round 1} {$round <= $balance_rounds} {incr round} {
  if {$round > 1 && [worst_skew [lane_skews] slow] <= $balance_aim} {
    break
  }
  if {![llength [search_sizes "round $round"]]} {
    break
  }
  report_lane_clocks route_round_$round
}

# Flat timing of the routed branch. Outside the aim at slow, each lane's estimate is corrected by what flat timing
# measured and the search runs again, until flat timing puts the lanes within the aim or the search changes nothing.
set measured [flat_lane_skews route_flat_1]
for {set round 1} {$round <= $balance_flat_rounds} {incr round} {
  if {[worst_skew $measured slow] <= $balance_aim} {
    break
  }
  calibrate $measured
  report_lane_clocks route_calibrated_$round
  if {![llength [search_sizes "flat round $round"]]} {
    break
  }
  report_lane_clocks route_flat_round_$round
  set measured [flat_lane_skews route_flat_[expr {$round + 1}]]
}
foreach inst [concat [list $root] $branch] {
  $inst setDoNotTouch 1
}
if {[llength $added]} {
  set_dont_touch [lmap inst $added {get_cells [$inst getName]}]
}

report_lane_clocks route
dict for {name skew} [dict get $measured slow] {
  if {abs($skew) > $balance_tolerance} {
    error [format "balance: flat timing puts %s registers %+.3f ns from the top's at the slow corner, over %.3f" \
      $name $skew $balance_tolerance]
  }
}
set_dont_use $clock_cells
