# Flat timing of the top with the four lanes' netlists and parasitics, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set label "flat timing $mode $corner"
file mkdir [file dirname $report]

# Libraries of the corner
set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libraries $corner]} {
  error "$label: unknown corner"
}
lassign [dict get $corner_libraries $corner] cell_corner macro_corner
read_liberty $::env(LIB_DIR)/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}

# Both netlists, linked as one design
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design -hier rcmc
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {![llength $cell] || [get_property $cell ref_name] ne "rcmc_lane"} {
    error "$label: $lane is not an instance of rcmc_lane"
  }
}

# Estimated top wires are marked in their file's first line
set handle [open $::env(FLAT_TOP_SPEF)]
set top_estimated [string match "// Estimated*" [gets $handle]]
close $handle

# A clock port that still drives thousands of pins has no tree behind it, as on the placed top. The top's own
# clock pins are then ideal and each lane's tree is timed from the lane's clock pin, with the top's clock as late
# as the lane's insertion delay, as the top's placement assumes.
set top_clock_loads [llength [get_pins -quiet -of_objects [get_nets clk]]]
set top_tree [expr {$top_clock_loads <= 64}]
set ::clock_tree_built $top_tree

# The constraints choose the reference register of the port budgets from the clock arrivals and then set the
# output loads, so the parasitics are read before them for that choice and again after them for the loads.
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $::lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}
read_parasitics
set ::env(MODE) $mode
read_sdc constraints/rcmc.sdc
read_parasitics

if {!$top_tree} {
  set lane_clock_pins {}
  foreach lane $lanes {
    lappend lane_clock_pins {*}[get_pins -of_objects [get_nets $lane/clk]]
  }
  set_propagated_clock $lane_clock_pins

  # The estimate leaves out the untreed clock net, and its pins are taken off too, so that the port's driver
  # reaches the lanes' clock pins at once and with a sharp edge.
  set_load -subtract_pin_load 0.0 [get_nets clk]

  set handle [open build/rcmc_lane/views/rcmc_lane_$corner.lib]
  set view [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([0-9.]+)} $view -> insertion]} {
    error "$label: no clock tree path in the lane's $corner view"
  }
  set_clock_latency $insertion [get_clocks clk]

  # Banks are clocked early by their own branch, by the advance that the top's placement takes
  set handle [open flow/top/settings.tcl]
  set settings [read $handle]
  close $handle
  if {![regexp {set bank_clock_advance ([0-9.]+)} $settings -> bank_advance]} {
    error "$label: no bank clock advance in the top's settings"
  }
  set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"]
  set_clock_latency [expr {$insertion - $bank_advance}] [get_pins -of_objects $banks -filter "name == A_CLK"]
}

# Nets with loads but without parasitics
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set lane_missing 0
set top_missing 0
foreach line [split $text "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Found *" $pin]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin]]
  if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  if {[string match "u_lane?/*" $pin]} {
    incr lane_missing
  } else {
    incr top_missing
  }
}

# Worst slack over all paths, and over the paths into and out of the lanes
proc worst {side args} {
  with_output_to_variable text {
    report_checks -path_delay $side -format slack_only -digits 3 {*}$args
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    return none
  }
  tcl::mathfunc::min {*}$slacks
}

set lane_inputs [get_pins -of_objects [get_cells $lanes] -filter "direction == input && name != clk"]
set lane_outputs [get_pins -of_objects [get_cells $lanes] -filter "direction == output"]
set results {}
foreach {side check} {max setup min hold} {
  dict set results $check all [worst $side]
  dict set results $check into [worst $side -through $lane_inputs]
  dict set results $check out [worst $side -through $lane_outputs]
}

# Mean arrival of clk at the top's registers and at each lane's, midway between early and late
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  with_output_to_variable text {
    report_arrival -digits 4 $pin
  }
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "$label: no arrival of clk at [get_full_name $pin]"
  }
  set level [expr {[regexp {^(u_lane\d)/} [get_full_name $pin] -> lane] ? $lane : "top"}]
  dict lappend arrivals $level [expr {($early + $late) / 2.0}]
}
if {![dict exists $arrivals top]} {
  error "$label: clk reaches no register of the top"
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set top_arrival [mean [dict get $arrivals top]]
set clock_line [format "%s: clk at the registers, mean: top %.3f ns" $label $top_arrival]
set lane_skews {}
foreach lane $lanes {
  if {![dict exists $arrivals $lane]} {
    error "$label: clk reaches no register of $lane"
  }
  set arrival [mean [dict get $arrivals $lane]]
  dict set lane_skews $lane [expr {$arrival - $top_arrival}]
  append clock_line [format ", %s %.3f ns (%+.3f)" $lane $arrival [dict get $lane_skews $lane]]
}

# The route stage measures the lanes' clocks alone, on a layout that its later stages still repair
if {[info exists ::env(FLAT_CLOCKS_ONLY)] && $::env(FLAT_CLOCKS_ONLY)} {
  set handle [open $report w]
  puts $handle $clock_line
  dict for {lane skew} $lane_skews {
    puts $handle [format "%s: %s registers %+.4f ns from the top's" $label $lane $skew]
  }
  close $handle
  puts $clock_line
  exit 0
}

# Report
set top_wires [expr {$top_estimated ? "estimated from placement" : "extracted"}]
if {!$top_tree} {
  append top_wires ", no clock tree at the top (clk has $top_clock_loads loads), lane insertion $insertion ns"
}
set summary [list \
  "$label: top [file tail $::env(FLAT_TOP_NETLIST)], top wires $top_wires" \
  "$label: parasitics [file tail $::env(FLAT_TOP_SPEF)] and [file tail $::env(FLAT_LANE_SPEF)] for each lane" \
  "$label: nets without parasitics: $top_missing at the top, $lane_missing in the lanes" \
  $clock_line]
foreach check {setup hold} {
  lappend summary [format "%s: %s worst %s, into the lanes %s, out of the lanes %s" $label $check \
    [dict get $results $check all] [dict get $results $check into] [dict get $results $check out]]
}
with_output_to_variable paths {
  report_checks -path_delay max -through $lane_inputs -group_path_count 3 -fields {slew cap fanout} -digits 3
  report_checks -path_delay max -through $lane_outputs -group_path_count 3 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -through $lane_inputs -group_path_count 3 -digits 3
  report_checks -path_delay min -through $lane_outputs -group_path_count 3 -digits 3
  report_checks -path_delay max -group_path_count 5 -digits 3
  report_checks -path_delay min -group_path_count 5 -digits 3
}

# Verdict
set failures {}
foreach check {setup hold} {
  foreach part {all into out} {
    set slack [dict get $results $check $part]
    if {$slack eq "none"} {
      if {$part eq "all"} {
        lappend failures "no $check path was timed"
      }
    } elseif {$slack < 0} {
      lappend failures "$check $part $slack ns"
    }
  }
}
if {$lane_missing} {
  lappend failures "$lane_missing lane nets without parasitics"
}

# Every lane's registers within 50 ps of the top's at the slow corner (specification, Clocks)
set lane_skew_limit 0.050
if {$corner eq "slow"} {
  dict for {lane skew} $lane_skews {
    if {abs($skew) > $lane_skew_limit} {
      lappend failures [format "%s registers %+.3f ns from the top's, over %.3f" $lane $skew $lane_skew_limit]
    }
  }
}
if {!$top_estimated && $top_missing} {
  lappend failures "$top_missing top nets without parasitics"
}
if {!$top_estimated && !$top_tree} {
  lappend failures "no clock tree at the top"
}
if {[llength $failures]} {
  set verdict "$label: FAIL, [join [lsort -unique $failures] {, }]"
} else {
  set verdict "$label: PASS"
}
if {$top_estimated} {
  append verdict " (top wires estimated, not a sign-off)"
}

set handle [open $report w]
puts $handle [join $summary "\n"]
puts $handle $paths
puts $handle $verdict
close $handle
puts [join $summary "\n"]
puts $verdict
if {[llength $failures]} {
  exit 1
}
