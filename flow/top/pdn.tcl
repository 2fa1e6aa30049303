# Top power grid: Metal1 rails and TopMetal1 straps for the top's cells, Metal5 straps over the banks,
# TopMetal2 straps east-west over everything as the supply pins

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir top views.tcl]

load_stage scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps are 10 um wide, so a neighbour of the other net must stay 5 um away over any run
# longer than 50 um: with two nets at a 95.76 um pitch they stand 37.88 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -starts_with GROUND
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch \
  -offset [expr {$top_pitch / 4}] -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $top_layer]

# Lanes: their TopMetal1 straps are their supply pins and meet the TopMetal2 straps above them
define_pdn_grid -name lane -macro -cells $lane -grid_over_boundary
add_pdn_connect -grid lane -layers [list $strap_layer $top_layer]

# Banks: supply pins VDD!, VDDARRAY! and VSS! run along the bank's height on Metal4. Upright banks have
# them north-south, crossed by Metal5 straps; turned banks have them east-west, crossed by TopMetal1
# straps joined to them through Metal5.
define_pdn_grid -name bank -macro -cells $bank -grid_over_boundary
if {$bank_arrangement eq "upright"} {
  add_pdn_stripe -grid bank -layer $bank_strap_layer -width $bank_strap_width -pitch $bank_strap_pitch \
    -offset [expr {$bank_strap_pitch / 4}] -starts_with GROUND
  add_pdn_connect -grid bank -layers [list Metal4 $bank_strap_layer]
  add_pdn_connect -grid bank -layers [list $bank_strap_layer $strap_layer]
} else {
  add_pdn_stripe -grid bank -layer $strap_layer -width $strap_width -pitch $bank_strap_pitch \
    -offset [expr {$bank_strap_pitch / 4}] -starts_with GROUND
  add_pdn_connect -grid bank -layers [list Metal4 $strap_layer]
  add_pdn_connect -grid bank -layers [list $strap_layer $top_layer]
}

pdngen

# Every supply pin on its net, and each net in one piece
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "power: [llength $open_pins] supply pins on no net, such as [lrange $open_pins 0 4]"
}
check_power_grid -net VDD -error_file $report_dir/pdn.VDD.rpt
check_power_grid -net VSS -error_file $report_dir/pdn.VSS.rpt

save_stage pdn
