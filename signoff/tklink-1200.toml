# Sign-off of the 1.2 GHz grade (833 ps), for which the layout is built
include = ["signoff/tklink-1200.limits.toml", "signoff/tklink-block.toml", "signoff/queue-64x64.toml"]
name = "tklink-1200"
design = "design.json"

[files]
synth = "build/flow/synth/tklink.v"
def = "build/flow/final/tklink.def"
gds = "build/flow/final/tklink.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
