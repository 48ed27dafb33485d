include = ["signoff/l1pf_final_eco1.limits.toml", "signoff/l1pf_common.toml"]
design = "build/final_eco1/design.json"

# The final revision after its first functional ECO (a full window after a distance raise or
# a promotion): the final revision's sources with the patches of eco/final and then
# eco/final_eco1, synthesized, and patched into the final revision's routed database by the
# ECO stage, which lays nothing out again.
[files]
synth = "build/final_eco1/synth/l1pf.v"
def = "build/final_eco1/flow/l1pf/final.def"
gds = "build/final_eco1/flow/l1pf/final.gds"

# The start is the final revision's routed layout after its timing ECO, as make builds it, read
# as DEF because sign-off reads no router database.
[frozen]
start = "build/final/flow/l1pf/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["_098527_", "_101618_"]
reason = "the old drivers of two nets, which the logic patch replaces and which drive nothing after it"

# Size of the change, from the derived patch before any layout run of the ECO.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 150
