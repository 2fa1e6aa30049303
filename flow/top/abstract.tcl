# Lane abstract for the top: LEF, and the Liberty view of one corner (CORNER)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lib_dir $::env(LIB_DIR)
set lane_db $::env(LANE_DB)
set out_dir $::env(ABSTRACT_DIR)
set corner $::env(CORNER)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $out_dir

set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  error "abstract: unknown corner $corner"
}
lassign [dict get $corners $corner] cell_corner sram_corner

read_liberty $lib_dir/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
read_db $lane_db

# The views are written from the lane's constraints without their port drivers, since a model counts the
# clock port's driver into every arc. The flow mode leaves the test pins free, so shift paths stay in the view.
set sdc_in [file normalize $flow_dir/../../constraints/rcmc_lane.sdc]
set sdc_copy $out_dir/rcmc_lane_views.sdc
set source_handle [open $sdc_in]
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
  error "abstract: no set_driving_cell line found in $sdc_in"
}
set ::env(MODE) flow
read_sdc $sdc_copy
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Placed cells get estimated wires; a database without placement is timed on its cells alone
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed * 2 > [llength [[ord::get_db_block] getInsts]]} {
  estimate_parasitics -placement
}
puts "abstract: $placed placed instances, corner $corner"

write_timing_model -library_name rcmc_lane_$corner $out_dir/rcmc_lane_$corner.lib

# One LEF serves every corner, and the lane's chain lengths go with it for the top's chain report
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/rcmc_lane.lef
  set chain_report [file dirname $lane_db]/reports/stitch.chains.rpt
  if {![file exists $chain_report]} {
    error "abstract: no chain report $chain_report beside the lane's database"
  }
  file copy -force $chain_report $out_dir/rcmc_lane.chains.rpt
}
