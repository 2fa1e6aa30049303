# Extraction of a routed layout as sign-off makes it, shared by the stages and the flat timing check

set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set kit_technology_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set spef_scale [file normalize [file join [file dirname [info script]] .. scripts spef_scale.py]]

# Resistance of every cut layer in the kit's technology LEF
proc kit_cut_resistances {} {
  set handle [open $::kit_technology_lef]
  set lef [read $handle]
  close $handle
  set resistances {}
  set layer ""
  set cut 0
  foreach line [split $lef "\n"] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$layer ne "" && $cut} {
          dict set resistances $layer [lindex $words 1]
        }
      }
      END {
        set layer ""
      }
    }
  }
  if {![dict size $resistances]} {
    error "extraction: no cut resistance in $::kit_technology_lef"
  }
  return $resistances
}

# Sets the kit's cut resistances in the database and returns the ones that they replaced
proc use_kit_cut_resistances {} {
  set replaced {}
  dict for {layer resistance} [kit_cut_resistances] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      error "extraction: cut layer $layer of the kit is not in the database"
    }
    dict set replaced $layer [$cut getResistance]
    $cut setResistance $resistance
  }
  return $replaced
}

# The platform's wire settings leave each cut a tenth of the kit's resistance in the database, which the placement
# and route estimates are tuned to. The kit's values stand in for the extraction and the flow's come back after it.
proc extract_kit {spef} {
  set replaced [use_kit_cut_resistances]
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  dict for {layer resistance} $replaced {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
  }
}

# Max or min RC corner of a typical SPEF. The platform's rules are nominal, and sign-off spreads their capacitance
# and keeps the resistance, as the hand-off's corners do.
proc scale_spef {source target rc} {
  exec python3 $::spef_scale $source --corner $rc --out $target
}
