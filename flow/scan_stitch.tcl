# Scan stitching by location after global placement

source [file join [file dirname [info script]] common.tcl]

load_stage place

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Removes cells left driving nothing, such as the tie cell behind a scan output of the RTL
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# True where a reset net drives the flip-flop's reset pin, false where a tie cell or a supply holds it
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  while {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Scan flip-flops in bands of equal count from south to north, one chain a band
set flops {}
foreach inst [$block getInsts] {
  if {[string match "${scan_cell}_*" [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set flops [lsort -real -index 2 $flops]
set flop_count [llength $flops]

# Chain c takes the band whose rank matches that of scan_in[c] on the west edge
set inputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend inputs [list $chain [$pin_box yMin]]
}
set band_of_chain {}
set rank 0
foreach entry [lsort -real -index 1 $inputs] {
  dict set band_of_chain [lindex $entry 0] $rank
  incr rank
}

# A band with no flip-flop that can end a chain borrows the nearest one from a neighbouring band that
# keeps another. In a flat lane a band can hold only the FFT's delay lines, which have no reset.
proc can_end {inst} {
  expr {[has_reset $inst] && ![string match $::scan_never_last [$inst getName]]}
}
proc enders {entries} {
  set found {}
  foreach entry $entries {
    if {[can_end [lindex $entry 0]]} {
      lappend found $entry
    }
  }
  return $found
}
set bands {}
for {set band 0} {$band < $scan_chains} {incr band} {
  lappend bands [lrange $flops [expr {$band * $flop_count / $scan_chains}] [expr {($band + 1) * $flop_count / $scan_chains - 1}]]
}
for {set band 0} {$band < $scan_chains} {incr band} {
  if {[llength [enders [lindex $bands $band]]]} {
    continue
  }
  set low [lindex $bands $band 0 2]
  set high [lindex $bands $band end 2]
  set best {}
  foreach other [list [expr {$band - 1}] [expr {$band + 1}]] {
    if {$other < 0 || $other >= $scan_chains} {
      continue
    }
    set candidates [enders [lindex $bands $other]]
    if {[llength $candidates] < 2} {
      continue
    }
    foreach entry $candidates {
      set distance [expr {$other < $band ? $low - [lindex $entry 2] : [lindex $entry 2] - $high}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $other $entry]
      }
    }
  }
  if {![llength $best]} {
    error "scan: band $band and its neighbours hold no flip-flop with a reset to spare"
  }
  lassign $best distance other entry
  set donor [lindex $bands $other]
  lset bands $other [lreplace $donor [lsearch -exact $donor $entry] [lsearch -exact $donor $entry]]
  lset bands $band [concat [lindex $bands $band] [list $entry]]
  puts "scan: band $band borrows [[lindex $entry 0] getName] from band $other, [format %.1f [ord::dbu_to_microns $distance]] um away"
}

set column [ord::microns_to_dbu $scan_column]
set scan_port_master [[ord::get_db] findMaster $scan_port_buffer]
set lengths {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [dict get $band_of_chain $chain]

  # Columns west to east, up one column and down the next
  set members {}
  foreach entry [lindex $bands $band] {
    lassign $entry inst x y
    set index [expr {$x / $column}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend members [list $inst $index $key]
  }
  set members [lsort -integer -index 1 [lsort -real -index 2 $members]]
  set order [lmap member $members { lindex $member 0 }]

  # The last flip-flop in the order that has a reset and is no synchronizer's first stage moves to the
  # end. A chain that ends on a data flip-flop without reset leaves scan_out unknown after reset.
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    set inst [lindex $order $last]
    if {[can_end $inst]} {
      break
    }
  }
  if {$last < 0} {
    error "scan: chain $chain holds no flip-flop with a reset to end on"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # The scan input gets a port buffer of its own beside the chain's first flip-flop
  set in_buffer [odb::dbInst_create $block $scan_port_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_$chain"]
  [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  [$in_buffer findITerm X] connect $previous
  lassign [center [lindex $order 0]] x y
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED

  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The scan output gets a port buffer of its own beside the chain's last flip-flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
  set buffer [odb::dbInst_create $block $scan_port_master "scan_out_buffer_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $out_port connect $out_net
  lassign [center [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $order]
  lappend ends [[lindex $order end] getName]
}
puts "scan: $scan_chains chains of [join $lengths {, }] flip-flops"

# The top reads the lengths, and the flip-flop that ends each chain
set handle [open $report_dir/stitch.chains.rpt w]
puts $handle "chains $scan_chains"
puts $handle "lengths $lengths"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $handle "end $chain [lindex $ends $chain]"
  puts "scan: chain $chain ends on [lindex $ends $chain]"
}
close $handle

# The enable and the new links get buffers like any other net
estimate_parasitics -placement
repair_design

report_stage stitch
save_stage stitch
