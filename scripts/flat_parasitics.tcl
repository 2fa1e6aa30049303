# Parasitics of one level for flat timing: extracted at the kit's max or min RC, or estimated from placement

set database $::env(FLAT_DATABASE)
set spef $::env(FLAT_SPEF)
set rc $::env(FLAT_RC)
if {$rc ni {max min estimate}} {
  error "flat parasitics: unknown RC corner $rc"
}
file mkdir [file dirname $spef]

# Estimate of a level that is not routed yet. The clock nets of a level without a tree are left out, since the
# tree will replace them, and flat timing takes that level's clocks as ideal.
if {$rc eq "estimate"} {
  foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
  }
  read_db $database
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $spef.all
  with_output_to_variable text {
    report_parasitic_annotation
  }
  regexp {Found (\d+) unannotated drivers} $text -> missing

  set untreed {}
  foreach port {clk pkt_clk} {
    set net [get_nets $port]
    if {[llength [get_pins -of_objects $net]] > 64} {
      lappend untreed $port
    }
  }
  set input [open $spef.all]
  set output [open $spef w]
  puts $output "// Estimated from the placement of [file tail $database] by scripts/flat_parasitics.tcl"
  set skip 0
  set indices {}
  while {[gets $input line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && $name in $untreed} {
      lappend indices $index
    } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
      set skip [expr {$index in $indices || $index in $untreed}]
    }
    if {!$skip} {
      puts $output $line
    }
    if {$skip && [string trim $line] eq "*END"} {
      set skip 0
    }
  }
  close $input
  close $output
  file delete $spef.all
  puts "flat parasitics: [file tail $database] estimated from placement, $missing nets without an estimate,\
    untreed clock nets left out: [expr {[llength $untreed] ? $untreed : "none"}]"
} else {
  read_db $database

  # The flow's wire settings leave 2 ohm a cut in the database, a tenth of the kit's figure, so every cut layer
  # takes its resistance back from the kit's technology LEF before extraction.
  source [file join [file dirname [info script]] .. flow extraction.tcl]
  use_kit_cut_resistances

  # The platform's rules, which the flow and sign-off extract with, give the nominal wires. The kit's own max and min
  # rules read about 2.3 times their capacitance, so they set only the spread: the nominal wires are scaled by the
  # ratio of the kit's corner to the kit's nominal on this layout.
  proc extract {rules file} {
    extract_parasitics -ext_model_file $rules
    write_spef $file
  }
  proc totals {file} {
    set handle [open $file]
    set capacitance 0.0
    set resistance 0.0
    set section ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\*D_NET \S+ (\S+)} $line -> total]} {
        set capacitance [expr {$capacitance + $total}]
      } elseif {[regexp {^\*(RES|CAP|CONN|END)} $line -> section]} {
      } elseif {$section eq "RES" && [regexp {^\d+ .* (\S+)$} $line -> value]} {
        set resistance [expr {$resistance + $value}]
      }
    }
    close $handle
    list $capacitance $resistance
  }

  set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
  extract $kit_rules/ihp-sg13g2.nom.magic.rules $spef.nom
  extract $kit_rules/ihp-sg13g2.$rc.magic.rules $spef.$rc
  lassign [totals $spef.nom] nominal_capacitance nominal_resistance
  lassign [totals $spef.$rc] corner_capacitance corner_resistance
  set capacitance_factor [expr {$corner_capacitance / $nominal_capacitance}]
  set resistance_factor [expr {$corner_resistance / $nominal_resistance}]
  file delete $spef.nom $spef.$rc

  extract $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $spef.nominal
  set input [open $spef.nominal]
  set output [open $spef w]
  puts $output [format "// Extracted from %s at %s RC by scripts/flat_parasitics.tcl" [file tail $database] $rc]
  set section ""
  while {[gets $input line] >= 0} {
    if {[regexp {^(\*D_NET \S+) (\S+)$} $line -> head total]} {
      set line "$head [format %.6g [expr {$total * $capacitance_factor}]]"
    } elseif {[regexp {^\*(RES|CAP|CONN|END)} $line -> section]} {
    } elseif {$section in {CAP RES} && [regexp {^(\d+ .*\S) +(\S+)$} $line -> head value]} {
      set factor [expr {$section eq "CAP" ? $capacitance_factor : $resistance_factor}]
      set line "$head [format %.6g [expr {$value * $factor}]]"
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $spef.nominal
  puts [format "flat parasitics: %s at %s RC, the platform's rules with capacitance x%.3f and resistance x%.3f" \
    [file tail $database] $rc $capacitance_factor $resistance_factor]
}
