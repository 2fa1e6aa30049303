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
  return [lindex $roots 0]
}

# Buffers and inverters that synthesis, placement and repair left on a control net are taken out, and the
# tree builder gives the net a tree of equal depth from data buffers. Its nets are marked as signals
# again and its buffers are kept from later repairs. Returns the sinks, the buffers and the tree's depth.
proc build_control_tree {net cells root fanout slew} {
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
  foreach iterm $sinks {
    $iterm connect $net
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
  return [list [llength $sinks] [llength $tree_cells] $depth [llength $old_cells]]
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
  set next [list $gate]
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

# Every tree of the level's plan: name, net, buffers, root buffer, leaf fanout and slew
proc build_control_trees {plan} {
  set block [ord::get_db_block]
  set summary {}
  foreach {name net_name cells root fanout slew} $plan {
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set net [reset_root_net $net_name]
    }
    lassign [build_control_tree $net $cells $root $fanout $slew] sinks buffers depth removed
    puts "trees: $name ([$net getName]) $sinks sinks, $buffers buffers in $depth levels, $removed old buffers and inverters removed"
    if {$bterm eq "NULL"} {
      place_synchronizer $net
    }
    lappend summary $name [$net getName] $sinks $buffers $depth $removed
  }

  # The tree builder makes every clock propagated, and the register trees come only after placement
  unset_propagated_clock [all_clocks]
  return $summary
}

# Insertion delay of each tree at the corner loaded: the latest and earliest arrival at its sinks
# after the arrival at its root net's driver
proc report_control_trees {plan stage} {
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
    set arrivals {}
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
        } else {
          set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max]
          if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            lappend arrivals [expr {$arrival - $start}]
          }
        }
      }
    }
    # A net held by case analysis in this mode has no arrivals
    if {[llength $arrivals]} {
      set line [format "%-16s %6d sinks, insertion %.3f to %.3f ns" $name [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    } else {
      set line [format "%-16s untimed, constant in this mode" $name]
    }
    puts "trees: $line"
    puts $handle $line
  }
  close $handle
}
