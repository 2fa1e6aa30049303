# Crossing delays, reset port delays and the clock arrival at the two synchronizers that the drain's
# record of the packetizer's reset compares (specification, Clocks), on sign-off's layout and extraction
#   openroad -exit scripts/crossing_report.tcl with SIGNOFF_OUT (a sign-off run's folder), CORNER and ROLE

set out $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set role $::env(ROLE)
# The SRAMs' views name the fast corner by another temperature, so they are found by process and voltage
set prefix [join [lrange [split $corner _] 0 1] _]
set bank_lib [glob $out/liberty/*/*/*/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_${prefix}_*.lib]
set line_lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_${prefix}_*.lib]
foreach lib [list build/lib/sg13g2_stdcell_$corner.lib $bank_lib $line_lib build/rcmc_lane/views/rcmc_lane_$role.lib] {
  read_liberty $lib
}
read_db $out/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out/parasitics/$corner.spef] 1]
read_spef $out/parasitics/$corner.spef
sta::set_path_divider /
set ::env(MODE) func
set ::clock_tree_built 1
source constraints/rcmc.sdc

# Crossings and reset ports, each endpoint's worst path
report_checks -from [get_clocks pkt_clk] -to [get_clocks clk] -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -from [get_clocks clk] -to [get_clocks pkt_clk] -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -to [get_pins {u_fifo.write_gray_stage1*/D u_fifo.read_gray_stage1*/D}] -group_path_count 10 -endpoint_path_count 1 \
  -format end
report_checks -from [get_ports {rst_n pkt_rst_n}] -group_path_count 10 -format end

# Clock arrival, late and early, at the core's reset synchronizer and the drain's synchronizer, read from
# the path between each one's two stages
foreach {from to} {u_core_reset.stage1$_DFF_PN0_/CLK u_core_reset.stage2$_DFF_PN0_/D
                   u_drain.u_packet_reset_sync.stage1$_DFF_P_/CLK u_drain.u_packet_reset_sync.stage2$_DFF_P_/D} {
  foreach kind {max min} {
    report_checks -from [get_pins $from] -to [get_pins $to] -path_delay $kind -format full_clock_expanded
  }
}
