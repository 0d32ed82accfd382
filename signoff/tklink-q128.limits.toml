# Cortege-TKLink derivative Q128: the specification's limits for the flat block tklink built with one
# 128x64 register file as its track queue, in place of the 64x64 and the queue's flip-flop skid. The
# function, the cycles, the outline, the pins, the clocks, the modes and the port budgets are those of the
# block at 1.06 GHz; only the queue macro's power and the cell ceiling differ.
kind = "block"
kit = "asap7"

# Twice the derivative's planned 40,000 placed cells, since synthesis settings alone move the count by half.
cells = 80000

[limits]
ir_drop_pct = 3

# Every port: the driver and load seen from the chip's top level.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Functional mode, 1.06 GHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz on the same port.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "adv_en"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The 256x128 at the specification's 3.5 mW. The 128x64 register file takes the specification's 1.5 mW for
# the 64x64 scaled by the macros' areas (275.188 / 229.324 um2), since the kit's Liberty views give both
# the same access energy and leakage, while the 64 added rows lengthen its bit lines.
[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeregfile_128x64 = 1.80

# Throughput: every event, in every bench run, finishes inside its 540-cycle processing window.
[[goal]]
figure = "bench_max_event_cycles"
max = 540

# Latency: at most 16 enabled cycles plus one per candidate beat (32 / lanes), in every bench run.
[[goal]]
figure = "latency_beyond_beats"
value = "bench_max_latency_cycles - 32.0 / bench_lanes"
max = 16

# Outline: the block's die of 212.058 x 151.470 um (1.4:1), so that the derivative drops into its place.
[[goal]]
figure = "die_area_um2"
max = 32121
