# Trial change of function for the metal-only ECO stage on the derivative, judged against its 1.2 GHz grade's limits
include = ["signoff/tklink-q128-1200.limits.toml", "signoff/tklink-block.toml", "signoff/queue-128x64.toml"]
name = "tklink-q128-trial"
design = "eco/trial/design-q128.json"

[files]
synth = "build/q128/trial/synth/tklink.v"
def = "build/q128/trial/final/tklink.def"
gds = "build/q128/trial/final/tklink.gds"

[frozen]
start = "build/q128/trial/start.def"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "the trial change is made on spare cells by metal and via edits alone, so the derivative's released base layers, placement, pins and outline stay as they are"

# A base-layer change must fail [frozen]: one scan flip-flop of the patched layout moved by a site.
[[fault]]
name = "moved_flop"
build = "python3 eco/trial/move_cell.py build/q128/trial/final/tklink.def"
fails = "frozen"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
