# Tool commands and options, included by the project's Makefile

TOOL_THREADS = 8

# Synthesis: gatesyn runs tools/synth.tcl, which reads its inputs from the variables below.
SYNTH_COMMAND = gatesyn $(PROJECT_DIR)/tools/synth.tcl
SYNTH_EFFORT = high
SYNTH_ENV = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC_DIR=/opt/signoff

# Cell area by unit: the same synthesis through unit_area.tcl, which sources synth.tcl.
UNIT_AREA_COMMAND = gatesyn $(PROJECT_DIR)/tools/unit_area.tcl

# Layout: the flow's stages run in laypnr, which takes OpenROAD's scripts.
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_COMMAND = $(LAYOUT_EXE) -exit
LAYOUT_VARS = OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS)

# Simulation: the bench is compiled by poppy's Verilator-compatible front end.
BENCH_COMPILE = poppy verilate

# The trace harness is compiled with the bench's options, and is given its top module after them.
TRACE_COMPILE = $(BENCH_COMPILE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module

# Clock tree: the router's own tree builder takes a skew bound, which it would otherwise spend on timing.
export CTS_SKEW_ARGS = -max_skew 10

# Hold repair after the tree is built: the router's repair keeps slack in hand at ends that already meet
# the margin unless it is given this option.
export HOLD_REPAIR_ARGS = -hold_missed_only

# Clock nets' layers: a hook with the router's per-net layer command, for the flow's PRE_GLOBAL_ROUTE_TCL and
# the ECO's incremental route. The flow's settings give the layers (CLOCK_LAYERS).
export CLOCK_LAYERS_TCL = $(PROJECT_DIR)/tools/clock_layers.tcl
