# Figures of a packing candidate at global route: overflow, slack of the bank loop and of the lanes' words,
# lane channels and the distance from each link pin to its register

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/$level/backend_settings.tcl

set ::clock_tree_built 1
load_corners cts
set block [ord::get_db_block]

set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/candidate.congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# Overflow left by the router, summed over the congested gcell edges
set handle [open $report_dir/candidate.congestion.rpt]
set overflow 0
foreach {match count} [regexp -all -inline {congestion:(\d+)} [read $handle]] {
  incr overflow $count
}
close $handle

proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max -scenes slow {*}$args]
  if {![llength $paths]} {
    error "candidate: no path $args"
  }
  format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]
}

# Bank loop: read data into its register, the saturated sum, the write; lane words into the pipes
set bank_outputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"]
set read_words [get_cells -hierarchical *u_pipe.read_word*]
set store_sums [get_cells -hierarchical *u_pipe.store_sum*]
set fetch_words [get_cells -hierarchical *u_pipe.fetch_powers*]
set lane_words [get_pins u_lane*/out_data*]
set figures [list \
  overflow $overflow \
  setup_slow_ns [worst_setup] \
  bank_read_ns [worst_setup -from $bank_outputs -to $read_words] \
  bank_sum_ns [worst_setup -from $read_words -to $store_sums] \
  bank_write_ns [worst_setup -from $store_sums] \
  lane_words_ns [worst_setup -from $lane_words -to $fetch_words]]

# Lane channels, south to north
set boxes [lsort -integer -index 1 [lmap inst [get_cells u_lane*] {
  set box [[$block findInst [get_full_name $inst]] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set channels {}
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lappend channels [format %.2f [ord::dbu_to_microns [expr {[lindex $boxes $index 1] - [lindex $boxes $index-1 3]}]]]
}
lappend figures lane_channels_um [join $channels ,]

# Link pins to their registers: every flip-flop behind the pin through buffers alone, the farthest of
# them. A port with no register there (stack_ready, whose RTL has none) is listed apart.
proc pin_register_distance {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set farthest -1
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [[$iterm getMTerm] getName]
      if {[string match ${::scan_cell}_* $master] && $name eq [expr {$input ? "D" : "Q"}]} {
        set cell [$inst getBBox]
        set distance [ord::dbu_to_microns [expr {abs($pin_x - ([$cell xMin] + [$cell xMax]) / 2) \
          + abs($pin_y - ([$cell yMin] + [$cell yMax]) / 2)}]]
        set farthest [expr {max($farthest, $distance)}]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm [expr {$input ? "X" : "A"}]] getNet]
      }
    }
  }
  return $farthest
}
foreach {link pattern} {beam beam_* stack stack_*} {
  set longest 0.0
  set worst ""
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set distance [pin_register_distance $bterm]
    if {$distance < 0} {
      lappend figures ${link}_unregistered [$bterm getName]
      continue
    }
    if {$distance > $longest} {
      set longest $distance
      set worst [$bterm getName]
    }
  }
  lappend figures ${link}_pin_register_um [format %.1f $longest] ${link}_farthest $worst
}

set handle [open $report_dir/candidate.rpt w]
foreach {key value} $figures {
  puts "candidate: $key $value"
  puts $handle "$key $value"
}
close $handle

# Placed layout for its picture
write_def $build_dir/candidate.def
