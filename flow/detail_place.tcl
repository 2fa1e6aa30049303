# Detailed placement, and the netlist and DEF of the placed design

source [file join [file dirname [info script]] common.tcl]

load_stage stitch

source $flow_dir/spares.tcl
place_spares $spare_pitch $spare_mix $spare_tie $spare_tie_fanout

detailed_placement
improve_placement
check_placement -verbose -report_file_name $report_dir/detail.placement.rpt

report_stage detail
save_stage detail
write_def $build_dir/detail.def
write_verilog $build_dir/detail.v
