include = "signoff/vix_unit.limits.toml"
design = "design.json"

[files]
synth = "build/vix_unit/synth/vix_unit.v"
def = "build/vix_unit/final.def"
gds = "build/vix_unit/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vix_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vix_unit.shift.sdc"]

# tile hardened once
[[macro]]
name = "vix_tile"
lef = "build/vix_tile/views/vix_tile.lef"
gds = "build/vix_tile/final.gds"
lib = { slow = "build/vix_tile/views/vix_tile_SS.lib", typical = "build/vix_tile/views/vix_tile_TT.lib", fast = "build/vix_tile/views/vix_tile_FF.lib" }

# scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# scan data in functional mode, shift-mode port budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "store_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "probe_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
