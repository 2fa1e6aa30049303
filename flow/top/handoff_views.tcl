# Top views for the chip: the timing model of one corner (CORNER) in a session of its own, and the abstract

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/top/views.tcl

set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# Cell, macro and extraction corner of each view, as the lane's views and sign-off pair them
set view_corners {
  slow {slow_1p08V_125C slow_1p08V_125C max}
  typ {typ_1p20V_25C typ_1p20V_25C typ}
  fast {fast_1p32V_m40C fast_1p32V_m55C min}
}
if {![dict exists $view_corners $corner]} {
  error "views: unknown corner $corner"
}
lassign [dict get $view_corners $corner] cell_corner macro_corner extraction

read_liberty $lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_liberty $lane_views/${lane}_$corner.lib
read_db $build_dir/final.odb

# The model is timed from a copy of the constraints without the port drivers, which write_timing_model
# would count into every arc. The flow mode leaves the test pins free, so the model keeps the shift paths.
set sdc_copy $build_dir/$design.views.sdc
set source_handle [open $flow_dir/../constraints/$design.sdc]
set copy_handle [open $sdc_copy w]
set dropped 0
foreach line [split [read $source_handle] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
    continue
  }
  puts $copy_handle $line
}
close $source_handle
close $copy_handle
if {$dropped == 0} {
  error "views: the constraints have no set_driving_cell line to leave out"
}

set ::clock_tree_built 1
set ::env(MODE) flow
read_sdc $sdc_copy
read_spef $handoff_dir/${design}_$extraction.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
report_clock_latency -digits 3

# One abstract serves every corner. Every layer that the top uses is blocked over the whole die,
# the monitor keep-out among them, and TopMetal2 holds the supply pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}
