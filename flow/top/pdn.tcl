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
# Each lane's own TopMetal2 fill keeps clear of straps centred lane_strap_centre above its origin and then
# every half pitch, so the straps' offset from the core's edge follows from the lanes' places. Every lane must
# see the straps at that same place.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set strap_step [expr {round($top_pitch / 2 * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set lane_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane} {
    lappend lane_places [list [$inst getName] [lindex [$inst getLocation] 1]]
  }
}
if {[llength $lane_places] != 4} {
  error "power: [llength $lane_places] instances of $lane, not 4"
}
set strap_centre [expr {round($lane_strap_centre * $dbu)}]
set top_offset {}
foreach place $lane_places {
  lassign $place name y
  set offset [expr {($y + $strap_centre - $core_bottom) % $strap_step}]
  if {$top_offset eq ""} {
    set top_offset $offset
  } elseif {$offset != $top_offset} {
    error "power: $name would see the TopMetal2 straps [expr {($offset - $top_offset) / double($dbu)}] um from\
      where the other lanes see them"
  }
}
set top_offset [expr {$top_offset / double($dbu)}]
puts "power: TopMetal2 straps $top_offset um above the core's edge and every [expr {$strap_step / double($dbu)}] um,\
  $lane_strap_centre um above every lane's origin"

define_pdn_grid -name core -voltage_domains CORE -pins $top_layer -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -starts_with GROUND
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch \
  -offset $top_offset -starts_with GROUND -extend_to_boundary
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

# Every TopMetal2 strap where the lanes' fill leaves room for it
set strap_layer_db [[$block getTech] findLayer $top_layer]
set straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne $strap_layer_db || [$sbox isVia]} {
        continue
      }
      incr straps
      set centre [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set width [expr {[$sbox yMax] - [$sbox yMin]}]
      foreach place $lane_places {
        lassign $place name y
        if {($centre - $y - $strap_centre) % $strap_step != 0 || $width != round($top_width * $dbu)} {
          error "power: a $net_name strap on $top_layer centred at [expr {$centre / double($dbu)}] um and\
            [expr {$width / double($dbu)}] um wide is not where the fill of $name leaves room"
        }
      }
    }
  }
}
if {$straps == 0} {
  error "power: no straps on $top_layer"
}
puts "power: $straps straps on $top_layer, each where the lanes' fill leaves room"

# Every supply pin on its net, and each net in one piece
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
