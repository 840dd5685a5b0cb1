include = "signoff/shawville_cpe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/main/shawville_cpe.v"
def = "build/flow/results/asap7/shawville_cpe/base/6_final.def"
gds = "build/flow/results/asap7/shawville_cpe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan and are stitched after placement; the RTL ties scan_out low"
