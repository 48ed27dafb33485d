include = ["signoff/l1pf_final.limits.toml", "signoff/l1pf_common.toml"]
design = "build/final/design.json"

[files]
synth = "build/final/synth/l1pf.v"
def = "build/final/flow/l1pf/final.def"
gds = "build/final/flow/l1pf/final.gds"

# The final revision is placed and routed in the base floorplan, which make builds first.
[frozen]
start = "build/flow/l1pf/final.def"
keep = ["pins", "pin_order", "outline"]
