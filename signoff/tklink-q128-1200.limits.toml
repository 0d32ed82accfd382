# Cortege-TKLink derivative Q128, speed grade 1.2 GHz: the limits of the block tklink built with one 128x64
# register file as its track queue, in place of the 64x64 and the queue's flip-flop skid. Everything but the
# queue macro's power and the cell ceiling is as in the block's 1.2 GHz grade.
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

# Functional mode, 1.2 GHz (833 ps).
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz on the same port, as in the 1.06 GHz grade.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets: the same delays as in the 1.06 GHz grade, since the neighbours' clock-to-output, the top's
# wires and the skew between blocks do not shrink with the period.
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

# The 1.06 GHz grade's macro powers (3.5 and 1.80 mW) scaled by 943/833 and rounded up.
[power]
macro_mw.fakeram_256x128 = 3.97
macro_mw.fakeregfile_128x64 = 2.04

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
