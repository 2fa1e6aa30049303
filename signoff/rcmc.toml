include = "signoff/rcmc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rcmc/synth.v"
def = "build/rcmc/final.def"
gds = "build/rcmc/final.gds"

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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Over 10,000 cells the kit's extra rules run as at a release, which leaves them out
[decks]
extra_rules = false
