# Cortege-TKLink, speed grade 1.2 GHz: the specification's limits for the flat block tklink in its faster
# grade. The function, the cycles, the outline, the macros, the port budgets and every bar that does not
# follow the clock are those of the 1.06 GHz grade. The macro powers for IR analysis scale with the clock.
kind = "block"
kit = "asap7"

# Twice the planned 48,000 placed cells, since synthesis settings alone move the count by half.
cells = 96000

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

# The 1.06 GHz grade's macro powers (3.5 and 1.5 mW) scaled by 943/833 and rounded up.
[power]
macro_mw.fakeram_256x128 = 3.97
macro_mw.fakeregfile_64x64 = 1.70

# Throughput: every event, in every bench run, finishes inside its 540-cycle processing window.
[[goal]]
figure = "bench_max_event_cycles"
max = 540

# Latency: at most 16 enabled cycles plus one per candidate beat (32 / lanes), in every bench run.
[[goal]]
figure = "latency_beyond_beats"
value = "bench_max_latency_cycles - 32.0 / bench_lanes"
max = 16

# Outline: the 1.06 GHz grade's die of 212.058 x 151.470 um (1.4:1), fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 32121
