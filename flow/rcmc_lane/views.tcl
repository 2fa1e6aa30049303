# Lane views for the top: the abstract LEF, and the timing model of one corner (CORNER), in a session of its own

source [file join [file dirname [info script]] .. common.tcl]

# Cell, macro and extraction corner of each view, as sign-off pairs them
set corner $::env(CORNER)
set view_corners {
  slow {slow_1p08V_125C slow_1p08V_125C final_max.spef}
  typ {typ_1p20V_25C typ_1p20V_25C final.spef}
  fast {fast_1p32V_m40C fast_1p32V_m55C final_min.spef}
}
if {![dict exists $view_corners $corner]} {
  error "views: unknown corner $corner"
}
lassign [dict get $view_corners $corner] cell_corner macro_corner spef
set view_dir $build_dir/views
file mkdir $view_dir

read_liberty $lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $build_dir/final.odb

# A model counts the clock port's driver into every arc, so the views are timed from a copy of the constraints
# without the port drivers. The flow mode leaves the test pins free, which keeps the shift paths in the model.
set sdc_copy $view_dir/$design.views.sdc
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
read_spef $build_dir/$spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
report_clock_latency -digits 3

# The model gives only the longest and shortest clock tree paths, so the mean arrival at the registers, which the top
# balances its lane branch against, goes beside it
set handle [open $view_dir/${design}_$corner.clock.rpt w]
puts $handle [format "%s %s clk mean register arrival %.4f ns behind a sharp edge" $design $corner [mean_clock_arrival clk]]
close $handle

# One LEF serves every corner, with the chain lengths beside it for the top's chain report
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  file copy -force $report_dir/stitch.chains.rpt $view_dir/$design.chains.rpt
}
