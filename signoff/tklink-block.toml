# Settings that every sign-off configuration of the block shares: both speed grades and the trial

# The banks' SRAMs with the project's own simulation model, since the kit's model ORs writes into the
# array. Each product's track queue has a file of its own.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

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
reason = "scan flip-flops are swapped in after the floorplan, and the chains are stitched after placement and again by clock net once the clock tree stands"
