# gatesyn script for one level; make passes the level's files and folders in SYNTH_* variables

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries, macros last
foreach lib [env_list SYNTH_LIBS] {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef [env_list SYNTH_LEFS] {
  read_lef -library $lef
}

# Clock-only drives and removed cells never enter the data path
set barred {}
foreach list_file [env_list SYNTH_DONT_USE_FILES] {
  set handle [open $list_file]
  foreach line [split [read $handle] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend barred [lindex $line 0]
    }
  }
  close $handle
}
lappend barred {*}[env_list SYNTH_DONT_USE]
set_dont_use -quiet $barred

# Registers stay as written, for sign-off's register match and for scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach box [env_list SYNTH_BLACKBOX] {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}[env_list SYNTH_FILES]

set ::env(MODE) flow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Layout adds what the estimate leaves out: sign-off's 5% derate on cells and wires, skew between the branches
# behind clock gates (0.16 to 0.31 ns on the lane's twiddle products, as a share of the tree's estimated
# latency), and the scan flip-flops' longer setup (about 0.13 ns at the slow corner), which the aim keeps free
set_layout_estimate -figures {derate 0.05 skew 0.3 aim 0.975}

synthesize -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_netlist $out/synth.v
