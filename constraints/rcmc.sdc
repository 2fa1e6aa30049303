# Top level, modes func, shift and flow (MODE)

set sdc_mode func
if {[info exists ::env(MODE)]} {
  set sdc_mode $::env(MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "rcmc.sdc: unknown mode $sdc_mode"
}

# Core clock, 8.0 ns in the 125 MHz grade
set func_period 8.0
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period $func_period
}
create_clock -name clk -period $clk_period [get_ports clk]

# Packetizer clock
if {$sdc_mode eq "shift"} {
  set pkt_clk_period 40.0
} else {
  set pkt_clk_period 16.0
}
create_clock -name pkt_clk -period $pkt_clk_period [get_ports pkt_clk]

set_clock_uncertainty -setup 0.3 [get_clocks {clk pkt_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pkt_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pkt_clk}]
}

# Test controls
# The flow mode leaves scan_en and test_mode free, so that placement and repair see shift and capture paths together.
if {$sdc_mode eq "func"} {
  # Functional use: scan shift and test mode are off
  set_case_analysis 0 [get_ports scan_en]
  # Functional use: resets come through their synchronizers and clock gates follow the logic
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Scan shift: every flip-flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: clock gates are held open and resets follow the reset ports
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

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pkt_clk_outside [at_mean_arrival pkt_clk]

proc port_budget {outside inputs outputs budget} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

if {$sdc_mode eq "shift"} {
  set beam_budget [expr {0.25 * $clk_period}]
  set stack_budget [expr {0.25 * $pkt_clk_period}]
  set clk_test_budget $beam_budget
  set pkt_clk_test_budget $stack_budget
} else {
  set beam_budget 3.8
  set stack_budget 7.2
  set clk_test_budget [expr {0.25 * $func_period}]
  set pkt_clk_test_budget $clk_test_budget
}

# Beam link, west
port_budget $clk_outside [get_ports {beam_valid beam_sop beam_data[*]}] [get_ports {beam_ready beam_error}] $beam_budget

# Stack link, east
port_budget $pkt_clk_outside [get_ports stack_ready] [get_ports {stack_valid stack_sop stack_data[*]}] $stack_budget

# Test interface: chains 0 to 15 on clk, chain 16 on pkt_clk
set core_scan_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
port_budget $clk_outside $core_scan_in $core_scan_out $clk_test_budget
port_budget $pkt_clk_outside [get_ports {scan_in[16]}] [get_ports {scan_out[16]}] $pkt_clk_test_budget

# Crossings
# The stack FIFO's Gray pointers, its words and the reset and acknowledge synchronizers cross between clk and pkt_clk.
# Each crossing is bounded by half the core period, so that a pointer's bits, spread by at most that delay and the
# skew of the trees' leaves, arrive well within one write cycle of each other, and so that the drain's record of the
# packetizer's reset holds down to the interface's lower ratio of the periods (specification, Clocks). Hold is not
# checked across the asynchronous boundary.
set crossing_bound [expr {0.5 * $func_period}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pkt_clk]
# Asynchronous boundary: no hold relation between clk and pkt_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pkt_clk]
# As above, from the packetizer's side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pkt_clk] -to [get_clocks clk]
# Asynchronous boundary: no hold relation between pkt_clk and clk
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks clk]

# Reset ports
# rst_n and pkt_rst_n assert asynchronously and are released through reset synchronizers, so they have no budget.
# In test mode each reaches every flip-flop of its domain directly, and its paths are bounded by one core period. In
# functional use each reaches only its synchronizer, and its paths are bounded by a quarter of the core period, which
# the drain's record of the packetizer's reset counts on (specification, Clocks).
if {$sdc_mode eq "func"} {
  set reset_port_bound [expr {0.25 * $func_period}]
} else {
  set reset_port_bound $func_period
}
set_max_delay $reset_port_bound -ignore_clock_latency -from [get_ports {rst_n pkt_rst_n}]
# Asynchronous reset ports: assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n pkt_rst_n}]
