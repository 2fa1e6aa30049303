# Fill, the final database, DEF and netlist, and timing on extracted wires at both corners

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/$level/backend_settings.tcl

set ::clock_tree_built 1
load_corners eco

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/final.placement.rpt

# Supply pins of the fill cells
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "finish: $open_pins supply pins on no net after fill"
}

detailed_route -check_only -output_drc $report_dir/final.drc.rpt
set handle [open $report_dir/final.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "finish: $violations routing violations"
check_antennas -report_file $report_dir/final.antenna.rpt

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc $build_dir/final.sdc

# Extraction drops the router's patches from the database, so it comes after the DEF. final.spef is the typical
# extraction, and its max and min copies time the slow and fast scenes and the lane's views.
read_corner_parasitics final

report_sram_clocks final
report_corners final
if {[info exists control_trees]} {
  source $flow_dir/control_trees.tcl
  report_control_trees $control_trees final [expr {[info exists control_branches] ? $control_branches : {}}]
}
with_output_to_variable text {
  report_clock_latency -digits 3
  foreach corner [dict keys $corner_libraries] {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3
  }
  report_check_types -max_slew -max_capacitance -max_fanout
}
set handle [open $report_dir/final.timing.rpt w]
puts $handle $text
close $handle
report_design_area
if {[info procs report_free_area] ne ""} {
  report_free_area final
}
