include = ["signoff/l1pf.limits.toml", "signoff/l1pf_common.toml"]
design = "design.json"

[files]
synth = "build/synth/l1pf.v"
def = "build/flow/l1pf/final.def"
gds = "build/flow/l1pf/final.gds"
