# Branch direction predictor, revision B, release 1.2
include = ["signoff/predictor_b.limits.toml", "signoff/predictor.limits.toml", "signoff/predictor.common.toml"]
design = "build/fallback_source/design.json"
patience = 4

[files]
synth = "build/predictor_fallback/synth.v"
odb = "build/predictor_b_fallback/final.odb"
gds = "build/predictor_b_fallback/final.gds"

# Release 1.2 changes metal and vias only, on release 1.1's layout of B.
# What B keeps of A is counted by the project's disturbed-cell check.
[frozen]
start = "build/predictor_b/final.odb"
keep = ["base_layers", "clock_tree", "outline", "pins", "pin_order", "ports"]
reason = "the perceptron-only fallback of release 1.2 is made from placed spare cells, by wiring alone"

[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]
