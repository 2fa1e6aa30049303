include = "signoff/rcmc_lane_125.limits.toml"
design = "designs/rcmc_lane.json"

[files]
synth = "build/rcmc_lane/synth.v"
def = "build/rcmc_lane/final.def"
gds = "build/rcmc_lane/final.gds"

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

# Lane port budgets: every lane port is registered on the lane side, and the top takes 60% of the 8.0 ns period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# The bench is the top's testbench, whose banks need the kit's model
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["out_data[24]", "out_data[25]", "out_data[26]", "out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]", "out_data[56]", "out_data[57]", "out_data[58]", "out_data[59]", "out_data[60]", "out_data[61]", "out_data[62]", "out_data[63]"]
reason = "each power is 24 bits at FFT_WIDTH 12, zero-extended to 32 in its half of the output word"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset comes synchronized from the top and its clock gates take scan_en as test enable, so nothing inside reads test_mode"

# Over 10,000 cells the kit's extra rules run as at a release, which leaves them out. The density rules
# run on the filled GDS.
[decks]
density = true
extra_rules = false
