# Trial change of function for the metal-only ECO stage, judged against the 1.2 GHz grade's limits
include = ["signoff/tklink-1200.limits.toml", "signoff/tklink-block.toml", "signoff/queue-64x64.toml"]
name = "tklink-trial"
design = "eco/trial/design.json"

[files]
synth = "build/trial/synth/tklink.v"
def = "build/trial/final/tklink.def"
gds = "build/trial/final/tklink.gds"

[frozen]
start = "build/trial/start.def"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "the trial change is made on spare cells by metal and via edits alone, so the released base layers, placement, pins and outline stay as they are"

# A base-layer change must fail [frozen]: one scan flip-flop of the patched layout moved by a site.
[[fault]]
name = "moved_flop"
build = "python3 eco/trial/move_cell.py build/trial/final/tklink.def"
fails = "frozen"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
