# Lane power grid: Metal1 rails, Metal5 straps east-west over logic and SRAMs, TopMetal1 straps north-south as supply pins

source [file join [file dirname [info script]] .. common.tcl]

load_stage scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the north-south supply straps, joined by stacked vias at each crossing
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $supply_width -pitch $supply_pitch \
  -offset [expr {$supply_pitch / 4}] -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# The east-west straps run parallel to the rails, so they are a grid of their own: in the rails' grid the generator
# wants them joined to every rail, which only a via along the whole rail would do. Each strap lies right over a rail
# of its own net (rails every 3.78 um from the core edge, VSS first), so no rail's stacked via meets a strap of the
# other net.
set row_height 3.78
set ground_strap_offset [expr {2 * $row_height - $strap_width / 2}]
set strap_spacing [expr {5 * $row_height - $strap_width}]
define_pdn_grid -name straps -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid straps -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $ground_strap_offset -spacing $strap_spacing -starts_with GROUND
add_pdn_connect -grid straps -layers [list $strap_layer $supply_layer]

# The SRAMs' supply pins (VDD!, VDDARRAY!, VSS!) run north-south on Metal4, under the Metal5 straps
define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]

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

# Every supply pin of a macro has a via of the grid on it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set vias 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        foreach geometry [$iterm getGeometries] {
          lassign $geometry pin_layer pin_box
          if {[$via getBottomLayer] ne $pin_layer} {
            continue
          }
          if {[$wire xMin] < [$pin_box xMax] && [$pin_box xMin] < [$wire xMax] && [$wire yMin] < [$pin_box yMax] && [$pin_box yMin] < [$wire yMax]} {
            incr vias
            break
          }
        }
      }
    }
    if {$vias == 0} {
      error "power: [$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
    }
    puts "power: [$inst getName]/[[$iterm getMTerm] getName] reached by $vias vias"
  }
}

save_stage pdn
