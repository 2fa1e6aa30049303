# Scan replacement: every flip-flop becomes the scan flip-flop of its drive

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en"
}

# The kit's scan cell has two more pins, so the master cannot be swapped in place: the flop is rebuilt under its own name.
# Until the chains are stitched, each scan input reads the flop's own output, which keeps placement free of scan wires.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq_(\d+)$} $master_name -> drive]} {
    continue
  }
  set scan_master [$db findMaster ${scan_cell}_$drive]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets Q]} {
    error "scan: [$inst getName] drives nothing"
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCD] connect [dict get $nets Q]
  [$scan_inst findITerm SCE] connect $scan_enable
  incr replaced
}

set left 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]] && ![string match "${scan_cell}_*" [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "scan: $left flip-flops or latches are not scan cells"
}
puts "scan: $replaced flip-flops replaced by $scan_cell"

report_design_area
save_stage scan
