# Sign-off of the derivative with the 128-word queue at the 1.06 GHz grade (943 ps)
include = ["signoff/tklink-q128.limits.toml", "signoff/tklink-block.toml", "signoff/queue-128x64.toml"]
design = "design-q128-1060.json"

[files]
synth = "build/q128/flow/synth/tklink.v"
def = "build/q128/flow/final/tklink.def"
gds = "build/q128/flow/final/tklink.gds"

# The layout is built for the 1.2 GHz grade and judged here at the 1.06 GHz grade's period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
