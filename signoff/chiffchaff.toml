include = "signoff/chiffchaff.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/chiffchaff.v"
def = "build/flow/final/chiffchaff.def"
gds = "build/flow/final/chiffchaff.gds"

[[mode]]
name = "func"
sdc = ["constraints/chiffchaff_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chiffchaff_shift.sdc"]

# Kit macros with our own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"
