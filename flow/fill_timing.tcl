# Timing of the filled layout in one sign-off mode (FILL_MODE): the level's own metal fill joins the final database
# as a grounded net, so that the extraction counts its coupling in full, and both corners are timed on that extraction

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/$level/backend_settings.tcl

set mode $::env(FILL_MODE)
if {$mode ni {func shift}} {
  error "fill timing: unknown mode $mode"
}

set ::clock_tree_built 1
load_corners final

# The mode's own constraints, as sign-off times it. The flow's mode leaves scan_en free, which times scan enables
# that sign-off holds constant, so the first set_mode clears it.
set_mode $mode
set ::env(MODE) $mode
read_sdc $flow_dir/../constraints/$design.sdc
source $platform/setRC.tcl

# The same layout without fill, extracted the same way, for the comparison
read_corner_parasitics unfilled.$mode
report_corners unfilled.$mode
with_output_to_variable unfilled_text {
  foreach corner [dict keys $corner_libraries] {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3
  }
}

# Floating fill couples less than grounded fill, so this bounds its effect from above
set block [ord::get_db_block]
set net [odb::dbNet_create $block fill_ground]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set layers {}
set count 0
set handle [open $::env(FILL_BOXES)]
while {[gets $handle line] >= 0} {
  lassign $line name x1 y1 x2 y2
  if {![dict exists $layers $name]} {
    dict set layers $name [[ord::get_db_tech] findLayer $name]
  }
  odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 STRIPE
  incr count
}
close $handle
puts "fill timing: $count fill rectangles on [dict keys $layers]"

read_corner_parasitics filled.$mode
report_corners filled.$mode
with_output_to_variable text {
  foreach corner [dict keys $corner_libraries] {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3
  }
}
set handle [open $report_dir/filled.$mode.timing.rpt w]
puts $handle $text
close $handle
set handle [open $report_dir/unfilled.$mode.timing.rpt w]
puts $handle $unfilled_text
close $handle
