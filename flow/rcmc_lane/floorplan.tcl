# Lane floorplan: beam buffer SRAM on the south edge at the input end, FFT delay SRAM on the north edge

source [file join [file dirname [info script]] .. common.tcl]

read_netlist $build_dir/synth.v

# Die, core and rows
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMs
proc find_sram {owner} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram && [string match "$owner.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $::sram below $owner, found [llength $found]"
  }
  return [lindex $found 0]
}

set input_sram [find_sram $input_sram_owner]
set delay_sram [find_sram $delay_sram_owner]
set sram_width [ord::dbu_to_microns [[$input_sram getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$input_sram getMaster] getHeight]]

# The beam buffer sits at the west (input) end, mirrored so that its pins face north into the logic
place_macro -macro_name [$input_sram getName] -orientation MX -exact \
  -location [list $core_margin_x $core_margin_y]

# The FFT delay sits on the north edge at the same west end, upright, so that its pins face south
# into the logic and the FFT starts beside the beam buffer
place_macro -macro_name [$delay_sram getName] -orientation R0 -exact \
  -location [list $core_margin_x [expr {$core_top - $sram_height}]]

foreach inst [list $input_sram $delay_sram] {
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: inputs west between the SRAMs' keep-outs, outputs and the east inputs along the whole east edge,
# which no SRAM reaches
set west_pins {}
set east_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT" && [regsub {\[\d+\]$} $name {}] ni $east_inputs} {
    lappend west_pins $name
  } else {
    lappend east_pins $name
  }
}
set pin_low [expr {$core_margin_y + $sram_height + $macro_halo}]
set pin_high [expr {$core_top - $sram_height - $macro_halo}]
set_io_pin_constraint -pin_names $west_pins -region "$input_side:$pin_low-$pin_high"
set_io_pin_constraint -pin_names $east_pins -region "$output_side:$core_margin_y-$core_top"
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance $pin_spacing

# Macros must lie in the core, apart, upright or mirrored
set core [[ord::get_db_block] getCoreArea]
set boxes {}
foreach inst [list $input_sram $delay_sram] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "floorplan: [$inst getName] is placed [$inst getOrient], not R0 or MX"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps another macro"
    }
  }
  lappend boxes $box
  puts "floorplan: [$inst getName] [$inst getOrient] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}

report_design_area
save_stage floorplan
