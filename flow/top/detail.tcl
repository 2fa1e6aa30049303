# Detailed placement of the top, and the netlist and DEF of the placed design

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir top views.tcl]

load_stage stitch
plan_macro_clocks
hold_scan_enable

source $flow_dir/spares.tcl
place_spares $spare_pitch $spare_mix $spare_tie $spare_tie_fanout

# Port registers stay beside their pins: placement improvement pulled stack_valid's register 60 um
# inwards, towards its other loads, and left it 104 um from the pin. They and the banks' read data
# flip-flops are held while the rest moves, as they stand after repair.
proc hold_port_cells {status} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach inst [port_register_cells $bterm] {
      $inst setPlacementStatus $status
    }
  }
  foreach {iterm register} [bank_read_registers] {
    $register setPlacementStatus $status
  }
}

detailed_placement

# Setup repair. The held cells stay where the first legalization put them: at 8.0 ns the buffers of repair,
# legalized around them, pushed beam_ready's register 98 um from its pin.
hold_port_cells FIRM
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
hold_port_cells PLACED
check_placement -verbose -report_file_name $report_dir/detail.placement.rpt

report_stage detail
save_stage detail
write_def $build_dir/detail.def
write_verilog $build_dir/detail.v
