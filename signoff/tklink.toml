# Sign-off of the 1.06 GHz grade (943 ps)
include = ["signoff/tklink.limits.toml", "signoff/tklink-block.toml", "signoff/queue-64x64.toml"]
design = "design-1060.json"

[files]
synth = "build/flow/synth/tklink.v"
def = "build/flow/final/tklink.def"
gds = "build/flow/final/tklink.gds"

# The layout is built for the 1.2 GHz grade and judged here at the 1.06 GHz grade's period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
