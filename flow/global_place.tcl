# Global placement, timing driven, with design repair

source [file join [file dirname [info script]] common.tcl]

load_stage pdn

set_routing_layers -signal $signal_layers
check_constrained place

buffer_ports
global_placement -timing_driven -density $place_density

source $flow_dir/control_trees.tcl
build_control_trees $control_trees $control_branches

estimate_parasitics -placement
repair_design

report_stage place
save_stage place
