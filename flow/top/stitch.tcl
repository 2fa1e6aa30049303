# Scan stitching of the top by location: each lane chain gets a west segment ahead of it and an east
# segment after it, and the pkt_clk flip-flops form chain 16 of their own

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir top views.tcl]

load_stage place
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

# Serpentine order: columns west to east, up one column and down the next. A synchronizer's first
# stage never ends a segment, since its output would then leave for another flip-flop's data or a port.
proc serpentine {entries} {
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
    if {![string match $::scan_never_last [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0 && [llength $order]} {
    error "scan: a segment holds nothing but synchronizer first stages"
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
  set east_order [serpentine [dict get $east_of_chain $chain]]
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

  lappend report [list $chain clk [$lane_inst getName] [llength $west_order] [llength $east_order]]
}

# Chain 16: the packetizer's clock domain alone
set packet_chain $chains
set packet_order [serpentine $packet]
set last [link_chain [port_net "scan_in\[$packet_chain\]"] $packet_order]
set out_port [$block findBTerm "scan_out\[$packet_chain\]"]
set old_net [$out_port getNet]
$out_port disconnect
if {$old_net ne "NULL" && $old_net ne $last} {
  remove_dead_drivers $old_net
}
$out_port connect $last
lappend report [list $packet_chain pkt_clk - 0 [llength $packet_order]]

# Whole chain lengths count the lane's own chains, as its stitching reported them
set handle [open $lane_views/$lane.chains.rpt]
set lane_lengths {}
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "lengths"} {
    set lane_lengths [lrange $line 1 end]
  }
}
close $handle
if {[llength $lane_lengths] != $lane_chains} {
  error "scan: the lane's chain report gives [llength $lane_lengths] lengths, not $lane_chains"
}
set lengths {}
foreach row $report {
  lassign $row chain clock lane_name ahead after
  set inside [expr {$lane_name eq "-" ? 0 : [lindex $lane_lengths [expr {$chain % $lane_chains}]]}]
  lappend lengths [expr {$ahead + $inside + $after}]
}

set handle [open $report_dir/stitch.chains.rpt w]
puts $handle "chains [llength $report]"
puts $handle "lengths $lengths"
puts $handle "chain clock lane top_ahead top_after"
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
