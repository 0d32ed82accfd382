# Sign-off of the derivative with the 128-word queue at the 1.2 GHz grade (833 ps), for which its layout is built
include = ["signoff/tklink-q128-1200.limits.toml", "signoff/tklink-block.toml", "signoff/queue-128x64.toml"]
name = "tklink-q128-1200"
design = "design-q128.json"

[files]
synth = "build/q128/flow/synth/tklink.v"
def = "build/q128/flow/final/tklink.def"
gds = "build/q128/flow/final/tklink.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
