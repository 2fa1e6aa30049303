# Constraints of one mode (MODE) for the hand-off, with every value resolved on the final layout

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/$level/backend_settings.tcl

set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)

# Slow on the max extraction and fast on the min one, as sign-off times them
foreach file [concat [corner_files slow] [corner_files fast]] {
  read_liberty $file
}
read_db $build_dir/final.odb
read_spef -name max $handoff_dir/${design}_max.spef
read_spef -name min $handoff_dir/${design}_min.spef
define_scene slow -liberty [corner_files slow] -spef max
define_scene fast -liberty [corner_files fast] -spef min

# Port delays count from the register nearest the clocks' mean arrival at both corners, which the
# constraints find while they are read
set ::clock_tree_built 1
set ::env(MODE) $mode
read_sdc $flow_dir/../constraints/$design.sdc
set written $handoff_dir/${design}_$mode.sdc.written
write_sdc -digits 4 $written

# The driving cell is named without a library, so that the file serves every corner
set handle [open $written]
set text [read $handle]
close $handle
set count [regsub -all -- {-library \S+ } $text {} text]
set handle [open $handoff_dir/${design}_$mode.sdc w]
puts $handle "# $design, mode $mode, from constraints/$design.sdc on the final layout"
puts -nonewline $handle $text
close $handle
file delete $written
puts "constraints: $design mode $mode, $count driving cells"
if {[regexp -line {^\s*source\s.*$|/opt/signoff} $text found]} {
  error "constraints: the written file still reads another file: $found"
}
