# Clock tree, early SRAM clock branches, and setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/$level/backend_settings.tcl

load_corners detail

set block [ord::get_db_block]
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]

# SRAM clock pins leave the net, so that the tree is built for the registers and clock gates alone
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend sram_pins [$iterm getInst] $iterm
  }
}
set sram_count [llength [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]]
if {[dict size $sram_pins] != $sram_count} {
  error "cts: $sram_count SRAMs, but [dict size $sram_pins] of them on $clock_port"
}
dict for {sram pins} $sram_pins {
  foreach iterm $pins {
    $iterm disconnect
  }
}

# Register tree
unset_dont_use $clock_cells
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $report_dir/cts.tree.rpt

set ::clock_tree_built 1
set tree_root {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_root [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if {[llength $tree_root] != 1} {
  error "cts: expected one tree root on $clock_port, found [llength $tree_root]"
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A branch is a chain of buffers from the clock port to the SRAM, along the port's row and then up or down the
# SRAM's pin column. The last buffer stands just outside the halo, in front of the pins.
proc build_branch {index sram pins count} {
  set block [ord::get_db_block]
  lassign [center [[$block findBTerm $::clock_port] getBBox]] start_x start_y
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    lassign [center [$iterm getBBox]] x y
    incr pin_x $x
    incr pin_y $y
  }
  set end_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]
  lassign [center [$sram getBBox]] - sram_y
  set reach [ord::microns_to_dbu [expr {$::macro_halo + 4.0}]]
  set end_y [expr {$pin_y > $sram_y ? $pin_y + $reach : $pin_y - $reach}]

  set run_x [expr {abs($end_x - $start_x)}]
  set length [expr {$run_x + abs($end_y - $start_y)}]
  set master [[ord::get_db] findMaster $::sram_clock_cell]
  set previous $::clock_net
  set cells {}
  for {set step 0} {$step < $count} {incr step} {
    set along [expr {$count == 1 ? $length : $length * $step / ($count - 1)}]
    if {$along <= $run_x} {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * $along}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($along - $run_x)}]
    }
    set inst [odb::dbInst_create $block $master "sram_clock_buffer_${index}_$step"]
    set net [odb::dbNet_create $block "sram_clock_${index}_$step"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $previous
    [$inst findITerm X] connect $net
    $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend cells $inst
    set previous $net
  }
  foreach iterm $pins {
    $iterm connect $previous
  }
  return [list $cells $length]
}

proc remove_branch {cells pins} {
  foreach iterm $pins {
    $iterm disconnect
  }
  foreach inst $cells {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc branch_arrival {pins} {
  tcl::mathfunc::max {*}[lmap iterm $pins { clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow }]
}

# Each branch gets the buffer count that brings its clock soonest, and the nearer SRAM then as many as bring it
# nearest the later one, so that both macros are clocked alike
set branch_counts {}
set index 0
dict for {sram pins} $sram_pins {
  lassign [build_branch $index $sram $pins 1] cells length
  remove_branch $cells $pins
  set shortest [expr {max(2, int(ceil([ord::dbu_to_microns $length] / $sram_clock_spacing)))}]
  set arrivals {}
  for {set count 2} {$count <= $shortest + 4} {incr count} {
    lassign [build_branch $index $sram $pins $count] cells
    estimate_parasitics -placement
    dict set arrivals $count [branch_arrival $pins]
    remove_branch $cells $pins
  }
  dict set branch_counts $sram [list $index $arrivals]
  incr index
}
set branch_arrival [tcl::mathfunc::max {*}[lmap {sram entry} $branch_counts { tcl::mathfunc::min {*}[dict values [lindex $entry 1]] }]]
proc pick_branches {target} {
  set cells {}
  dict for {sram entry} $::branch_counts {
    lassign $entry index arrivals
    set count [lindex [lsort -real -index 1 [lmap {count arrival} $arrivals { list $count [expr {abs($arrival - $target)}] }]] 0 0]
    lassign [build_branch $index $sram [dict get $::sram_pins $sram] $count] branch
    dict set ::branch_cells $sram $branch
    lappend cells {*}$branch
    puts "cts: [$sram getName] clocked through $count buffers, [format %.3f [dict get $arrivals $count]] ns"
  }
  set_dont_touch $cells
}
set branch_cells {}
pick_branches $branch_arrival

# The register tree is then made later at its root until it runs the target advance behind the branches. Each
# buffer goes between the port and the tree, beside the tree's first cell.
set register_arrival [mean_clock_arrival clk slow]
set delay_cells {}
while {$register_arrival - $branch_arrival < $sram_clock_advance - $sram_clock_step / 2} {
  set delay_index [llength $delay_cells]
  set inst [insert_buffer -buffer_cell $clock_root_cell -load_pins [list $tree_root] \
    -buffer_name clock_delay_$delay_index -net_name clock_delay_$delay_index]
  lappend delay_cells $inst
  estimate_parasitics -placement
  set register_arrival [mean_clock_arrival clk slow]
  if {[llength $delay_cells] > 12} {
    error "cts: 12 buffers ahead of the tree still leave the registers [format %.3f $register_arrival] ns"
  }
}
set_dont_touch $delay_cells
puts "cts: [llength $delay_cells] buffers ahead of the register tree, registers at [format %.3f $register_arrival] ns"

# Where the register tree alone already runs later than the advance, the branches take the buffer count
# that brings each SRAM nearest the advance instead of the soonest
if {![llength $delay_cells] && $register_arrival - $branch_arrival > $sram_clock_advance + $sram_clock_step / 2} {
  dict for {sram cells} $branch_cells {
    unset_dont_touch $cells
    remove_branch $cells [dict get $sram_pins $sram]
  }
  pick_branches [expr {$register_arrival - $sram_clock_advance}]
  estimate_parasitics -placement
}

# Port budgets follow the tree from here on. The constraints bring the platform's wire values along, so the
# extraction rules are named again to keep estimates in step with extraction.
read_constraints
set_extraction_rules_file -flow $platform/rcx_patterns.rules
set_dont_use $clock_cells
estimate_parasitics -placement
report_corners cts_tree

repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists area_recovery]} {
  set area_before [rsz::design_area]
  repair_timing -recover_power $area_recovery -setup_margin $setup_margin
  puts [format "cts: area recovery %.0f um2" [expr {($area_before - [rsz::design_area]) * 1e12}]]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts.placement.rpt

# SRAM branches against the registers, at both corners
estimate_parasitics -placement
set advances [report_sram_clocks cts]
if {[tcl::mathfunc::max {*}[lmap advance $advances { expr {abs($advance - $sram_clock_advance)} }]] > $sram_clock_tolerance} {
  error "cts: the SRAM clocks run [join $advances {, }] ns ahead at the slow corner, not $sram_clock_advance"
}

with_output_to_variable text {
  report_clock_latency -digits 3
  report_clock_skew -digits 3
}
set handle [open $report_dir/cts.latency.rpt w]
puts $handle $text
close $handle
report_stage cts
report_corners cts
save_stage cts
