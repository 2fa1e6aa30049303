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

# Lane port budgets: every lane port is registered on the lane side, and the top takes 60% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.76]
output_ns = [0.0, 5.76]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
