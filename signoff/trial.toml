# Trial change of function for the metal-only ECO stage, judged against the 1.2 GHz grade's limits
include = "signoff/tklink-1200.limits.toml"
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

# Kit macros with the project's own simulation models: the kit's 256x128 model ORs writes into
# the array and the 64x64 model has other ports than its LEF and Liberty.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Scan ports in shift mode: the tester's budget is 30% of the 10 ns shift period on both sides.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan ports in functional mode: the chains do not shift, but the ports still reach the first and last
# flip-flop of each chain. They keep 30% of the 1.06 GHz period in both grades, so that the top has one
# set of budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.283]
output_ns = [0.0, 0.283]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "rst_n is asynchronous at the port and only feeds the two-flop reset synchronizer, also while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"
