# Failing setup or hold endpoints of one level and mode, one worst path each, for scripts/timing_classes.py

set report $::env(TIMING_REPORT)
file mkdir [file dirname $report]

# Design
foreach library $::env(TIMING_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# Parasitics, and in the flat design those of the lane under each of its instances
proc read_parasitics {} {
  read_spef $::env(TIMING_SPEF)
  if {[info exists ::env(TIMING_LANE_SPEF)]} {
    foreach lane [get_cells -filter "ref_name == rcmc_lane" *] {
      read_spef -path [get_full_name $lane] $::env(TIMING_LANE_SPEF)
    }
  }
}

# The SDC picks the port budgets' reference register from the propagated clock arrivals, and the timer then keeps
# its reduced nets, so the parasitics are read once before the constraints and once after them.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_parasitics
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Setup (max) or hold (min), and passing endpoints up to this slack too
set delay max
if {[info exists ::env(TIMING_DELAY)]} {
  set delay $::env(TIMING_DELAY)
}
if {$delay ni {max min}} {
  error "timing classes: TIMING_DELAY is $delay, not max or min"
}
set margin 0.0
if {[info exists ::env(TIMING_MARGIN)]} {
  set margin $::env(TIMING_MARGIN)
}

# Summary, against which the parser checks its endpoint count and total
set handle [open $report w]
puts $handle "design: $::env(TIMING_TOP)"
puts $handle "mode: $::env(MODE)"
puts $handle "check: [expr {$delay eq {max} ? {setup} : {hold}}]"
foreach clock [all_clocks] {
  puts $handle [format "clock: %s %.3f" [get_name $clock] [get_property $clock period]]
}
puts $handle "failing endpoints: [sta::endpoint_violation_count $delay]"
puts $handle [format "worst slack: %.3f" [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
puts $handle [format "total negative slack: %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
puts $handle "margin: $margin"
close $handle

# Every failing endpoint with its worst path, and those within the margin
report_checks -path_delay $delay -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {input_pin net fanout capacitance slew} -digits 3 -no_line_splits >> $report
