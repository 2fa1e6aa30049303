# Planned trees for the reset and test control nets

# The net that a reset synchronizer's output gate drives: the one combinational cell that its second
# stage feeds
proc reset_root_net {stage_net_name} {
  set block [ord::get_db_block]
  set stage_net [$block findNet $stage_net_name]
  if {$stage_net eq "NULL"} {
    error "trees: no net $stage_net_name"
  }
  set roots {}
  set nets [list $stage_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set buffer [string match sg13g2_buf_* [$master getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          if {$buffer} {
            lappend nets [$output getNet]
          } else {
            lappend roots [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $roots] != 1} {
    error "trees: $stage_net_name feeds [llength $roots] gates, not one"
  }

  # Synthesis can give the gate an inverted output and one inverter after it. The tree then starts
  # after the inverter, whose output has the reset's polarity.
  set root [lindex $roots 0]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^sg13g2_inv_\d+$} [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $root
}

# Buffers and inverters that synthesis, placement and repair left on a control net are taken out, and the
# tree builder gives the net a tree of equal depth from data buffers. Its nets are marked as signals
# again and its buffers are kept from later repairs. Sinks on a pin named in aside, as {master pin},
# are left unconnected for a branch of their own. Returns the sinks, the buffers, the tree's depth, the
# buffers removed and the sinks set aside.
proc build_control_tree {net cells root fanout slew {aside {}}} {
  set old_cells {}
  set old_nets {}
  set sinks {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry next inverted
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
        lappend old_cells $inst
        set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        lappend old_nets $output
        lappend nets [list $output [expr {$kind eq "inv" ? !$inverted : $inverted}]]
      } elseif {$inverted} {
        error "trees: [$inst getName] takes [$net getName] inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $old_cells {
    odb::dbInst_destroy $inst
  }
  foreach old_net $old_nets {
    odb::dbNet_destroy $old_net
  }
  set branch_sinks {}
  foreach iterm $sinks {
    if {[llength $aside] && [branch_sink $iterm {*}$aside]} {
      lappend branch_sinks $iterm
    } else {
      $iterm connect $net
    }
  }
  if {[llength $aside] && ![llength $branch_sinks]} {
    error "trees: no [join $aside /] pin on [$net getName]"
  }

  clock_tree_synthesis -clk_nets [$net getName] -buf_list $cells -root_buf $root \
    -sink_clustering_size $fanout -max_slew $slew -apply_ndr none -no_timing

  # Walk the new tree, level by level
  set tree_cells {}
  set depth 0
  set level [list $net]
  while {[llength $level]} {
    set next_level {}
    foreach level_net $level {
      $level_net setSigType SIGNAL
      $level_net setDoNotTouch 1
      foreach iterm [$level_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $cells} {
          lappend tree_cells $inst
          lappend next_level [[$inst findITerm X] getNet]
        }
      }
    }
    if {[llength $next_level]} {
      incr depth
    }
    set level $next_level
  }
  foreach inst $tree_cells {
    $inst setDoNotTouch 1
  }
  return [list [expr {[llength $sinks] - [llength $branch_sinks]}] [llength $tree_cells] $depth [llength $old_cells] \
    $branch_sinks]
}

# A reset synchronizer's flip-flops and output gate stand beside the root buffer of the tree that the gate
# drives. Left where placement put them, the top's core synchronizer stood 2 mm from its gate, and the wire
# between them took 2.7 ns of the recovery checks at 8.0 ns.
proc place_synchronizer {net} {
  set root_buffer NULL
  set gate NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      set root_buffer [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || $root_buffer eq "NULL"} {
    error "trees: [$net getName] has no gate or no root buffer"
  }
  set cells [list $gate]

  # An inverter after the gate stands with it
  if {[regexp {^sg13g2_inv_\d+$} [[$gate getMaster] getName]]} {
    foreach driver [[[$gate findITerm A] getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend cells [$driver getInst]
      }
    }
  }
  set next $cells
  while {[llength $next]} {
    set next [lassign $next inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && [[$source getMaster] isSequential] && $source ni $cells} {
          lappend cells $source
          lappend next $source
        }
      }
    }
  }
  lassign [$root_buffer getLocation] x y
  foreach inst $cells {
    set y [expr {$y - [[$inst getMaster] getHeight]}]
    $inst setLocation $x $y
  }
  puts "trees: [llength $cells] cells of [$net getName]'s synchronizer moved beside its root buffer"
}

proc branch_sink {iterm master pin} {
  expr {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $master] && [[$iterm getMTerm] getName] eq $pin}
}

# Centre of a net's driver, an input port or a cell
proc driver_center {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "trees: [$net getName] has no driver"
}

# A new buffer centred on a point, inside the core
proc place_tree_buffer {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x) - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y) - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A branch for sinks that the tree would reach too late. The data wires cost about 2 ohm a micron, so a trunk of
# buffers, one every spacing, runs from the tree's driver along the wider side of the sinks' spread, and each run
# of at most fanout sinks along that side gets a leaf buffer at its centre, fed from the trunk buffer before it.
# Returns the buffers and the branch's depth.
proc build_control_branch {net sinks name buffer fanout spacing} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set step [ord::microns_to_dbu $spacing]

  # Runs of sinks along the wider side, each with its centre
  set points [lmap iterm $sinks { list $iterm {*}[lrange [[$iterm getInst] getLocation] 0 1] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set count [llength $points]
  set run_count [expr {($count + $fanout - 1) / $fanout}]
  set runs {}
  for {set run 0} {$run < $run_count} {incr run} {
    set members [lrange $points [expr {$run * $count / $run_count}] [expr {($run + 1) * $count / $run_count - 1}]]
    set x 0
    set y 0
    foreach point $members {
      incr x [lindex $point 1]
      incr y [lindex $point 2]
    }
    lappend runs [list [lmap point $members { lindex $point 0 }] \
      [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }

  # Trunk from the driver towards the farthest run
  set start_point [driver_center $net]
  set start [lindex $start_point [expr {$axis - 1}]]
  set offsets [lmap run $runs { expr {[lindex $run $axis] - $start} }]
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set direction [expr {$high >= -$low ? 1 : -1}]
  set trunk_count [expr {max(1, int(ceil(max($high, -$low) / double($step))))}]
  set cells {}
  set nets {}
  set previous $net
  # The tree left its root net untouchable, so it is opened for the trunk's first buffer
  $net setDoNotTouch 0
  for {set index 0} {$index < $trunk_count} {incr index} {
    set label ${name}_trunk_${index}_[$net getName]
    set inst [odb::dbInst_create $block $master clkbuf_$label]
    set trunk_net [odb::dbNet_create $block clknet_$label]
    [$inst findITerm A] connect $previous
    [$inst findITerm X] connect $trunk_net
    set point $start_point
    lset point [expr {$axis - 1}] [expr {$start + $direction * $index * $step}]
    place_tree_buffer $inst {*}$point
    lappend cells $inst
    lappend nets $trunk_net
    set previous $trunk_net
  }
  $net setDoNotTouch 1

  # Leaves, each on the trunk net of the last trunk buffer before its centre
  set depths {}
  set index 0
  foreach run $runs {
    lassign $run members x y
    set along [expr {$direction * ([lindex $run $axis] - $start)}]
    set trunk [expr {max(0, min($trunk_count - 1, $along / $step))}]
    set label ${name}_leaf_${index}_[$net getName]
    set inst [odb::dbInst_create $block $master clkbuf_$label]
    set leaf_net [odb::dbNet_create $block clknet_$label]
    [$inst findITerm A] connect [lindex $nets $trunk]
    [$inst findITerm X] connect $leaf_net
    foreach iterm $members {
      $iterm connect $leaf_net
    }
    place_tree_buffer $inst $x $y
    lappend cells $inst
    lappend nets $leaf_net
    lappend depths [expr {$trunk + 2}]
    incr index
  }

  foreach branch_net $nets {
    $branch_net setSigType SIGNAL
    $branch_net setDoNotTouch 1
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  return [list [llength $cells] [tcl::mathfunc::max {*}$depths]]
}

# Every tree of the level's plan: name, net, buffers, root buffer, leaf fanout and slew. Branches are
# given by tree: branch name, sink master and pin, buffer, leaf fanout and trunk spacing.
proc build_control_trees {plan {branches {}}} {
  set block [ord::get_db_block]
  set summary {}
  foreach {name net_name cells root fanout slew} $plan {
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set net [reset_root_net $net_name]
    }
    set branch [expr {[dict exists $branches $name] ? [dict get $branches $name] : {}}]
    lassign $branch branch_name master pin buffer branch_fanout spacing
    set aside [expr {[llength $branch] ? [list $master $pin] : {}}]
    lassign [build_control_tree $net $cells $root $fanout $slew $aside] sinks buffers depth removed branch_sinks
    puts "trees: $name ([$net getName]) $sinks sinks, $buffers buffers in $depth levels, $removed old buffers and inverters removed"
    if {$bterm eq "NULL"} {
      place_synchronizer $net
    }
    lappend summary $name [$net getName] $sinks $buffers $depth $removed

    if {[llength $branch]} {
      lassign [build_control_branch $net $branch_sinks $branch_name $buffer $branch_fanout $spacing] buffers depth
      puts "trees: $branch_name ([$net getName]) [llength $branch_sinks] $master/$pin sinks, $buffers buffers in $depth levels"
      lappend summary $branch_name [$net getName] [llength $branch_sinks] $buffers $depth 0
    }
  }

  # The tree builder makes every clock propagated, and the register trees come only after placement
  unset_propagated_clock [all_clocks]
  return $summary
}

# Insertion delay of each tree and branch at the corner loaded: the latest and earliest arrival at
# its sinks after the arrival at its root net's driver
proc report_control_trees {plan stage {branches {}}} {
  set block [ord::get_db_block]
  set handle [open $::report_dir/$stage.trees.rpt w]
  foreach {name net_name cells root fanout slew} $plan {
    set bterm [$block findBTerm $net_name]
    set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [reset_root_net $net_name]}]
    set start 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set start [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max]
      }
    }
    if {$bterm ne "NULL"} {
      set start [get_property [get_ports $net_name] arrival_max]
    }
    if {![string is double -strict $start] || abs($start) > 1e20} {
      set start 0.0
    }
    set arrivals [dict create $name {}]
    set branch {}
    if {[dict exists $branches $name]} {
      set branch [dict get $branches $name]
      dict set arrivals [lindex $branch 0] {}
      lappend cells [lindex $branch 3]
    }
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets next]
      foreach iterm [$next getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $cells && [$inst isDoNotTouch]} {
          lappend nets [[$inst findITerm X] getNet]
          continue
        }
        set group $name
        if {[llength $branch] && [branch_sink $iterm {*}[lrange $branch 1 2]]} {
          set group [lindex $branch 0]
        }
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
          dict lappend arrivals $group [expr {$arrival - $start}]
        }
      }
    }
    # A net held by case analysis in this mode has no arrivals
    dict for {group times} $arrivals {
      if {[llength $times]} {
        set line [format "%-16s %6d sinks, insertion %.3f to %.3f ns" $group [llength $times] \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      } else {
        set line [format "%-16s untimed, constant in this mode" $group]
      }
      puts "trees: $line"
      puts $handle $line
    }
  }
  close $handle
}
