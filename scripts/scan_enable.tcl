# Scan enable switch at the slow corner, from the scan_en port to every scan enable of the top and the lanes, flat

set label "scan enable"
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set report $::env(SCAN_ENABLE_REPORT)
file mkdir [file dirname $report]
foreach name {SCAN_ENABLE_TOP_NETLIST SCAN_ENABLE_TOP_SPEF SCAN_ENABLE_LANE_NETLIST SCAN_ENABLE_LANE_SPEF} {
  if {![file exists $::env($name)]} {
    error "$label: no file $::env($name)"
  }
}

# Slow corner, with both netlists linked as one design
read_liberty $::env(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(SCAN_ENABLE_TOP_NETLIST)
read_verilog $::env(SCAN_ENABLE_LANE_NETLIST)
link_design -hier rcmc
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {![llength $cell] || [get_property $cell ref_name] ne "rcmc_lane"} {
    error "$label: $lane is not an instance of rcmc_lane"
  }
}

read_spef $::env(SCAN_ENABLE_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(SCAN_ENABLE_LANE_SPEF)
}

# Scan shift with scan_en free. The switch leaves the port a quarter period after the clock edge and must meet
# every enable's setup at the next edge of its own clock. Clocks are ideal, because port budgets count from the
# registers' mean clock arrival, from which a register's own arrival differs only by the skew of its tree.
set shift_period 40.0
set outside_share 0.25
set uncertainty 0.3
foreach clock {clk pkt_clk} {
  create_clock -name $clock -period $shift_period [get_ports $clock]
}
set_clock_uncertainty -setup $uncertainty [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 1 [get_ports test_mode]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
set outside [expr {$outside_share * $shift_period}]
set_input_delay $outside -clock clk [get_ports scan_en]
set_input_delay $outside -clock pkt_clk -add_delay [get_ports scan_en]

# Every scan enable: the flip-flops' and the clock gates'
set enables {}
foreach pin [get_pins -hierarchical */SCE] {
  if {[regexp {^sg13g2_(sdfrbpq|slgcp)_} [get_property [get_property $pin instance] ref_name]]} {
    lappend enables [get_full_name $pin]
  }
}
if {![llength $enables]} {
  error "$label: no scan enables found"
}

# Worst path to each enable that scan_en reaches
set timed {}
foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [get_property $path_end endpoint]]
  set delay [expr {[get_property $path_end arrival] - $outside}]
  dict set timed $pin [list $delay [get_property $path_end slack]]
}

set missed {}
set delays {top {} lanes {}}
set worst_delay {}
set worst_slack {}
foreach pin $enables {
  set part [expr {[string match "u_lane?/*" $pin] ? "lanes" : "top"}]
  if {![dict exists $timed $pin]} {
    lappend missed $pin
    continue
  }
  lassign [dict get $timed $pin] delay slack
  dict lappend delays $part $delay
  if {$worst_delay eq "" || $delay > [lindex $worst_delay 0]} {
    set worst_delay [list $delay $pin]
  }
  if {$worst_slack eq "" || $slack < [lindex $worst_slack 0]} {
    set worst_slack [list $slack $pin]
  }
}

# Report
set summary [list [format "%s: %d enables, %d reached from scan_en" $label [llength $enables] \
  [expr {[llength $enables] - [llength $missed]}]]]
dict for {part values} $delays {
  if {[llength $values]} {
    lappend summary [format "%s: %d enables in the %s, delay from the port %.3f to %.3f ns at the slow corner" $label \
      [llength $values] $part [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
set failures {}
if {$worst_delay ne ""} {
  lappend summary [format "%s: longest delay %.3f ns to %s" $label {*}$worst_delay]
  lappend summary [format "%s: worst slack %.3f ns at %s, with %.1f ns of the %.1f ns shift period outside" $label \
    [lindex $worst_slack 0] [lindex $worst_slack 1] $outside $shift_period]
  if {[lindex $worst_slack 0] < 0} {
    lappend failures [format "the switch misses %s by %.3f ns" [lindex $worst_slack 1] [expr {-[lindex $worst_slack 0]}]]
  }
} else {
  lappend failures "no enable is reached from scan_en"
}
if {[llength $missed]} {
  lappend failures "[llength $missed] enables not reached from scan_en, such as [lindex $missed 0]"
}
with_output_to_variable paths {
  report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
}
if {[llength $failures]} {
  set verdict "$label: FAIL, [join $failures {, }]"
} else {
  set verdict "$label: PASS"
}

set handle [open $report w]
puts $handle [join $summary "\n"]
puts $handle [join [lmap pin $missed { string cat "not reached: " $pin }] "\n"]
puts $handle $paths
puts $handle $verdict
close $handle
puts [join $summary "\n"]
puts $verdict
if {[llength $failures]} {
  exit 1
}
