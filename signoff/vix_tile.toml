include = "signoff/vix_tile.limits.toml"
design = "designs/vix_tile.json"

[files]
synth = "build/synth/vix_tile.v"
def = "build/vix_tile/final.def"
gds = "build/vix_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vix_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vix_tile.shift.sdc"]

# scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# port budgets, the unit's plus the top's buffer and wire
[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "store_ready"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "store_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
