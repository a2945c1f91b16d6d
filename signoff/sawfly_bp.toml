include = "signoff/sawfly_bp.limits.toml"
design = "design.json"

[files]
synth = "build/sawfly_bp/synth/sawfly_bp.v"
def = "build/sawfly_bp/pnr/final.def"
gds = "build/sawfly_bp/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sawfly_bp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sawfly_bp.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[macro]]
name = "bp_engine"
lef = "build/bp_engine/abstract/bp_engine.lef"
gds = "build/bp_engine/pnr/final.gds"
lib = { slow = "build/bp_engine/abstract/bp_engine.slow.lib", typical = "build/bp_engine/abstract/bp_engine.typical.lib", fast = "build/bp_engine/abstract/bp_engine.fast.lib" }

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.143]
output_ns = [0.0, 0.143]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan cells after the floorplan; until the chains are stitched, each SI is tied low and the scan outputs stay as the RTL ties them"
