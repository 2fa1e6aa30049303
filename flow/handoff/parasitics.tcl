# Netlist for LVS and the typical extraction of one level, read from its final DEF as sign-off reads it

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design $::env(DESIGN)
set handoff_dir $::env(HANDOFF_DIR)

# The DEF keeps the technology LEF's via resistances. The stage databases carry the lower ones
# that the flow's wire estimates set, which extraction would otherwise take.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

write_verilog -include_pwr_gnd $handoff_dir/$design.lvs.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff_dir/${design}_typ.spef
