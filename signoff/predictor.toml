# Branch direction predictor, revision A
include = "signoff/predictor.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/predictor/synth.v"
odb = "build/predictor/final.odb"
gds = "build/predictor/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after placement"
