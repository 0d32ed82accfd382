include = "signoff/tklink.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tklink.v"
def = "build/flow/final/tklink.def"
gds = "build/flow/final/tklink.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the port and only feeds the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"
