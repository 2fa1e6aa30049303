# Range lane, modes func, shift and flow (MODE)

set sdc_mode func
if {[info exists ::env(MODE)]} {
  set sdc_mode $::env(MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "rcmc_lane.sdc: unknown mode $sdc_mode"
}

# Core clock, 8.0 ns in the 125 MHz grade
set func_period 8.0
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period $func_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Test controls
# The flow mode leaves scan_en and test_mode free, so that placement and repair see shift and capture paths together.
if {$sdc_mode eq "func"} {
  # Functional use: scan shift and test mode are off
  set_case_analysis 0 [get_ports scan_en]
  # Functional use: internal resets and clock gates follow the logic, not the test pins
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Scan shift: every flip-flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: clock gates are held open and resets follow the reset port
  set_case_analysis 1 [get_ports test_mode]
}

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, counted from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$sdc_mode eq "shift"} {
  set top_share 0.25
} else {
  set top_share 0.6
}
set budget [expr {$top_share * $clk_period}]

# Test interface
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset, synchronized by the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Sample, start and drop from dispatch
set dispatch_inputs [get_ports {sample_valid sample_data[*] start_valid start_delay[*] drop_valid}]
set_input_delay {*}$outside -max $budget $dispatch_inputs
set_input_delay {*}$outside -min 0.0 $dispatch_inputs

# Buffer credit and power words to the stacker
set stacker_outputs [get_ports {buffer_release out_valid out_data[*]}]
set_output_delay {*}$outside -max $budget $stacker_outputs
set_output_delay {*}$outside -min 0.0 $stacker_outputs
