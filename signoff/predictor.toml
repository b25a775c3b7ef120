# Branch direction predictor, revision A, release 1.2
include = ["signoff/predictor.limits.toml", "signoff/predictor.common.toml"]
design = "build/fallback_source/design.json"
patience = 4

[files]
synth = "build/predictor_fallback/synth.v"
odb = "build/predictor_fallback/final.odb"
gds = "build/predictor_fallback/final.gds"

# Release 1.2 changes metal and vias only, on release 1.1's layout
[frozen]
start = "build/predictor/final.odb"
keep = ["base_layers", "clock_tree", "outline", "pins", "pin_order", "ports"]
reason = "the perceptron-only fallback of release 1.2 is made from placed spare cells, by wiring alone"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
