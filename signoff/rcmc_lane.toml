include = "signoff/rcmc_lane.limits.toml"
design = "designs/rcmc_lane.json"

[files]
synth = "build/rcmc_lane/synth.v"
def = "build/rcmc_lane/final.def"
gds = "build/rcmc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcmc_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rcmc_lane.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
