# Detailed placement of the top, and the netlist and DEF of the placed design

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir top views.tcl]

load_stage stitch
plan_macro_clocks
hold_scan_enable

detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose -report_file_name $report_dir/detail.placement.rpt

report_stage detail
save_stage detail
write_def $build_dir/detail.def
write_verilog $build_dir/detail.v
