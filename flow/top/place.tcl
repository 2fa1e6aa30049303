# Global placement of the top, timing driven, with design repair

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir top views.tcl]

load_stage pdn
plan_macro_clocks
hold_scan_enable

set_routing_layers -signal $signal_layers
check_constrained place

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

report_stage place
save_stage place
