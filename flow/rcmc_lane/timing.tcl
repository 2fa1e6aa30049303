# Placed timing of the lane at the slow corner, on estimated wires, in one sign-off mode (TIMING_MODE)

source [file join [file dirname [info script]] .. common.tcl]

set mode $::env(TIMING_MODE)
if {$mode ni {func shift}} {
  error "timing: unknown mode $mode"
}

read_libraries
read_db $build_dir/detail.odb
set ::env(MODE) $mode
read_sdc $flow_dir/../constraints/$design.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

with_output_to_variable text {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 8 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}
set handle [open $report_dir/timing.$mode.rpt w]
puts $handle $text
close $handle

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
