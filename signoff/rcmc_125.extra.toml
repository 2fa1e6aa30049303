# The kit's extra DRC rules on the top's layout, which the release configuration leaves out (run with --only drc)
include = "signoff/rcmc_125.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rcmc/synth.v"
def = "build/rcmc/final.def"
gds = "build/rcmc/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The lane's inside is checked by its own run of these rules
[[macro]]
name = "rcmc_lane"
lef = "build/rcmc_lane/views/rcmc_lane.lef"
gds = "build/rcmc_lane/final.gds"
lib = { slow = "build/rcmc_lane/views/rcmc_lane_slow.lib", typical = "build/rcmc_lane/views/rcmc_lane_typ.lib", fast = "build/rcmc_lane/views/rcmc_lane_fast.lib" }

[decks]
extra_rules = true
