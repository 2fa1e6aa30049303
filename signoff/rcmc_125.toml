include = "signoff/rcmc_125.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rcmc/synth.v"
def = "build/rcmc/final.def"
gds = "build/rcmc/final.gds"

# The kit's three corners, each timed with the approved library that synthesis and layout map to (build/lib, cut
# from the installed kit's cell Liberty by scripts/derive_library.py); without these entries the flow platform's
# older copy of the cell Liberty would be read
[[corner]]
name = "slow_1p08V_125C"
lib = "build/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/rcmc.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rcmc.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The hardened lane, from its own routed layout
[[macro]]
name = "rcmc_lane"
lef = "build/rcmc_lane/views/rcmc_lane.lef"
gds = "build/rcmc_lane/final.gds"
lib = { slow = "build/rcmc_lane/views/rcmc_lane_slow.lib", typical = "build/rcmc_lane/views/rcmc_lane_typ.lib", fast = "build/rcmc_lane/views/rcmc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and each lane's scan inputs then come from a segment of the top's flip-flops, which the lane reads only while scan_en is high"

# Over 10,000 cells the kit's extra rules run as at a release, which leaves them out. The density rules
# run on the filled GDS.
[decks]
density = true
extra_rules = false

# Crossings between clk and pkt_clk (specification, Clocks)
[[crossing]]
scheme = "synchroniser"
from = ["u_drain.request", "u_fifo.read_gray", "u_fifo.write_gray", "u_packetizer.acknowledge"]
reason = "the drain's request and the packetizer's acknowledge are levels of a four-phase handshake, and the FIFO's pointers are Gray-coded, each behind its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset port is asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["pkt_rst_n"]
to = ["u_packet_reset.stage1", "u_packet_reset.stage2"]
reason = "the packetizer reset port is asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_packet_reset.stage2"]
reason = "each domain's synchronized reset reaches the other domain only through a two-flop synchronizer, whose output is used there as a synchronous clear, or, in the drain, loaded while the core is in reset into the flag that owes the empty cut stack"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entries"]
to = ["u_packetizer.generation", "u_packetizer.location", "u_packetizer.looks", "u_packetizer.sequence_number", "u_packetizer.stack_data", "u_packetizer.stack_sop"]
reason = "the FIFO's words are read only while the synchronized write pointer shows them written, so they are held steady when the packetizer takes them"
