# The kit's extra DRC rules on the lane's layout, which the release configuration leaves out (run with --only drc)
include = "signoff/rcmc_lane_125.limits.toml"
design = "designs/rcmc_lane.json"

[files]
synth = "build/rcmc_lane/synth.v"
def = "build/rcmc_lane/final.def"
gds = "build/rcmc_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
extra_rules = true
