# Scan stitching of the top by location: each lane chain gets a west segment ahead of it and an east
# segment after it, and the pkt_clk flip-flops form chain 16 of their own

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir top views.tcl]

load_stage place

# Legal positions first: the flip-flops are split into the segments west and east of the lane column by
# where they will stay. Split at global placement, legalization moved some across the column, and five
# chains crossed it twice (design review, R3-6).
detailed_placement
plan_macro_clocks
hold_scan_enable

set block [ord::get_db_block]
set column [ord::microns_to_dbu $scan_column]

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

proc lane_pin {lane_inst pin} {
  set iterm [$lane_inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan: [$lane_inst getName] has no pin $pin"
  }
  return $iterm
}

# Removes cells left driving nothing, such as the tie cell behind a scan output of the RTL or a buffer
# that placement put on a scan net; a lane is never removed
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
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

# A synchronizer's first stage never ends a segment, since its output would then leave for another
# flip-flop's data or a port. A segment that ends at scan_out ends on a flip-flop with a reset, or
# scan_out is unknown in functional mode after reset.
proc may_end {inst at_port} {
  if {[string match $::scan_never_last [$inst getName]]} {
    return 0
  }
  expr {!$at_port || [has_reset $inst]}
}

proc end_count {entries} {
  set count 0
  foreach entry $entries {
    incr count [may_end [lindex $entry 0] 1]
  }
  return $count
}

proc distance {entry x y} {
  expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}
}

# Serpentine order: columns west to east, up one column and down the next, with the last flip-flop
# that may end the segment moved to its end
proc serpentine {entries {at_port 0}} {
  set members {}
  foreach entry $entries {
    lassign $entry inst x y
    set index [expr {$x / $::column}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend members [list $inst $index $key]
  }
  set members [lsort -integer -index 1 [lsort -real -index 2 $members]]
  set order [lmap member $members { lindex $member 0 }]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[may_end [lindex $order $index] $at_port]} {
      break
    }
  }
  if {$index < 0 && [llength $order]} {
    error "scan: no flip-flop of a segment may end it"
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# Links the flip-flops from a net onwards and returns the net of the last one's output
proc link_chain {previous order} {
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  return $previous
}

# Splits entries sorted by y into bands of equal count
proc bands {entries count} {
  set entries [lsort -real -index 2 $entries]
  set total [llength $entries]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    lappend result [lrange $entries [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
  }
  return $result
}

# Clock domain of each scan flip-flop, from the constraints' clocks
set domain {}
foreach clock {clk pkt_clk} {
  foreach cell [all_registers -cells -clock $clock] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $lane ? $inst : [continue]} }]]
set lanes_west [tcl::mathfunc::min {*}[lmap inst $lanes { [$inst getBBox] xMin }]]

set west {}
set east {}
set packet {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match "${scan_cell}_*" [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    lappend unclocked $name
    continue
  }
  set entry [list $inst {*}[center $inst]]
  if {[dict get $domain $name] eq "pkt_clk"} {
    lappend packet $entry
  } elseif {[lindex $entry 1] < $lanes_west} {
    lappend west $entry
  } else {
    lappend east $entry
  }
}
if {[llength $unclocked]} {
  error "scan: [llength $unclocked] scan flip-flops on neither clock, such as [lrange $unclocked 0 4]"
}

# Core chain k runs scan_in[k], west segment, lane k / 4 chain k % 4, east segment, scan_out[k].
# Bands go to chains in the order of the lane pins that they meet, south to north.
set chains [expr {[llength $lanes] * $lane_chains}]
set in_pins {}
set out_pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set lane_inst [lindex $lanes [expr {$chain / $lane_chains}]]
  set bit [expr {$chain % $lane_chains}]
  lappend in_pins [list $chain [[[lane_pin $lane_inst "scan_in\[$bit\]"] getBBox] yMin]]
  lappend out_pins [list $chain [[[lane_pin $lane_inst "scan_out\[$bit\]"] getBBox] yMin]]
}
set west_of_chain {}
foreach entry [lsort -integer -index 1 $in_pins] band [bands $west $chains] {
  dict set west_of_chain [lindex $entry 0] $band
}
set east_of_chain {}
foreach entry [lsort -integer -index 1 $out_pins] band [bands $east $chains] {
  dict set east_of_chain [lindex $entry 0] $band
}

# A band of bank pipe data registers can hold no flip-flop with a reset. Such a band takes one from a
# band that has two or more, the one that adds the least wire between its serpentine end and scan_out,
# and gives back its own flip-flop nearest to it, so the segments keep their lengths.
foreach chain [dict keys $east_of_chain] {
  set band [dict get $east_of_chain $chain]
  if {![llength $band] || [end_count $band]} {
    continue
  }
  lassign [center [lindex [serpentine $band] end]] end_x end_y
  set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set best {}
  dict for {donor entries} $east_of_chain {
    if {$donor == $chain || [end_count $entries] < 2} {
      continue
    }
    foreach entry $entries {
      if {![may_end [lindex $entry 0] 1]} {
        continue
      }
      set wire [expr {[distance $entry $end_x $end_y] + [distance $entry $port_x $port_y]}]
      if {$best eq {} || $wire < [lindex $best 0]} {
        set best [list $wire $donor $entry]
      }
    }
  }
  if {$best eq {}} {
    error "scan: no east segment can spare a flip-flop with a reset for chain $chain"
  }
  lassign [lrange $best 1 2] donor taken
  lassign [lrange $taken 1 2] x y
  set given [lindex [lsort -integer -index 0 [lmap entry $band { list [distance $entry $x $y] $entry }]] 0 1]
  set entries [dict get $east_of_chain $donor]
  set index [lsearch -exact $entries $taken]
  dict set east_of_chain $donor [lreplace $entries $index $index $given]
  set index [lsearch -exact $band $given]
  dict set east_of_chain $chain [lreplace $band $index $index $taken]
  puts "scan: chain $chain takes [[lindex $taken 0] getName] from chain $donor for [[lindex $given 0] getName]"
}

# The lane's chains as its stitching reported them: lengths, and the flip-flop with a reset that ends
# each, which also ends the top's chain when no east segment follows
set handle [open $lane_views/$lane.chains.rpt]
set lane_lengths {}
set lane_ends {}
foreach line [split [read $handle] "\n"] {
  switch -- [lindex $line 0] {
    lengths { set lane_lengths [lrange $line 1 end] }
    end { dict set lane_ends [lindex $line 1] [lindex $line 2] }
  }
}
close $handle
if {[llength $lane_lengths] != $lane_chains || [dict size $lane_ends] != $lane_chains} {
  error "scan: the lane's chain report gives [llength $lane_lengths] lengths and [dict size $lane_ends] ends, not $lane_chains"
}

set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set lane_inst [lindex $lanes [expr {$chain / $lane_chains}]]
  set bit [expr {$chain % $lane_chains}]
  set lane_in [lane_pin $lane_inst "scan_in\[$bit\]"]
  set lane_out [lane_pin $lane_inst "scan_out\[$bit\]"]

  # West segment, ahead of the lane
  set west_order [serpentine [dict get $west_of_chain $chain]]
  if {[llength $west_order]} {
    set old_net [$lane_in getNet]
    $lane_in disconnect
    if {$old_net ne "NULL"} {
      remove_dead_drivers $old_net
    }
    $lane_in connect [link_chain [port_net "scan_in\[$chain\]"] $west_order]
  }

  # East segment, after the lane
  set east_order [serpentine [dict get $east_of_chain $chain] 1]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set lane_net [$lane_out getNet]
  if {$lane_net eq "NULL"} {
    set lane_net [odb::dbNet_create $block "[$lane_inst getName]_scan_out_$bit"]
    $lane_out connect $lane_net
  }
  set last [link_chain $lane_net $east_order]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && $old_net ne $last} {
    remove_dead_drivers $old_net
  }
  $out_port connect $last

  if {[llength $east_order]} {
    set end [[lindex $east_order end] getName]
  } else {
    set end [$lane_inst getName]/[dict get $lane_ends $bit]
  }
  lappend report [list $chain clk [$lane_inst getName] [llength $west_order] [llength $east_order] $end]
}

# Chain 16: the packetizer's clock domain alone
set packet_chain $chains
set packet_order [serpentine $packet 1]
set last [link_chain [port_net "scan_in\[$packet_chain\]"] $packet_order]
set out_port [$block findBTerm "scan_out\[$packet_chain\]"]
set old_net [$out_port getNet]
$out_port disconnect
if {$old_net ne "NULL" && $old_net ne $last} {
  remove_dead_drivers $old_net
}
$out_port connect $last
lappend report [list $packet_chain pkt_clk - 0 [llength $packet_order] [[lindex $packet_order end] getName]]

# Whole chain lengths count the lane's own chains, as its stitching reported them
set lengths {}
foreach row $report {
  lassign $row chain clock lane_name ahead after
  set inside [expr {$lane_name eq "-" ? 0 : [lindex $lane_lengths [expr {$chain % $lane_chains}]]}]
  lappend lengths [expr {$ahead + $inside + $after}]
}

set handle [open $report_dir/stitch.chains.rpt w]
puts $handle "chains [llength $report]"
puts $handle "lengths $lengths"
puts $handle "chain clock lane top_ahead top_after last"
foreach row $report {
  puts $handle [join $row " "]
  puts "scan: chain [join $row { }]"
}
close $handle

# The new links and the lanes' scan pins get buffers like any other net
estimate_parasitics -placement
repair_design

report_stage stitch
save_stage stitch
