# TKLink layout settings, by stage of the flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = tklink
export DESIGN_NICKNAME = tklink
export PLATFORM = asap7

# Libraries
# LVT gives the flip-flops, tie cells and buffers, and SLVT is the second threshold.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
# The track queue's register file is the 64x64, or the 128x64 in the derivative.
MACRO_VIEWS = $(FLOW_HOME)/platforms/asap7
export QUEUE_MACRO ?= fakeregfile_64x64
export QUEUE_PIN_COLUMN ?=
export PIN_PLACES ?=
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeram_256x128.lef $(MACRO_VIEWS)/lef/$(QUEUE_MACRO).lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeram_256x128.lib $(MACRO_VIEWS)/lib/NLDM/$(QUEUE_MACRO).lib
export GDS_ALLOW_EMPTY = fake.*

# Both corners are timed and repaired, each with the SRAMs' typical view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Floorplan
# The outline was sized at RTL freeze for 54% utilization at 1.4:1 and is fixed since then, so later
# netlists fill it further. outline.tcl sets the die and core from it.
export OUTLINE = 212.058 151.470
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/power.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# Routing layers
# Signals use M2 to M7, and M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# Clock tree
# The tree is built from LVT buffers, so that the SLVT share stays with the logic: BUFx4 to BUFx16f in the
# tree and BUFx24 at the root, which reach the far corners of the die from the south-centre pin in seven to
# nine levels, under 300 ps at SS. The strong trunk buffers matter because routed trunk wires differ from
# their placement estimates by 10 to 15% in capacitance: without BUFx16f and BUFx24 the routed skew was 31
# ps against 26 with them. The skew limit of 10 ps is below the 30 ps budget for the same reason, and
# without a limit the builder trades skew for slack. Clock wires are estimated with M5's values
# (wire_rc.tcl). clock_prepare.tcl moves each register clock gate to its registers' centre before the tree
# is built, and clock_sizing.tcl sizes the gated branches' roots and the weakest leaves after it.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L $(CTS_SKEW_ARGS)

# Repair after the tree
# Port budgets follow the tree, so the tree stage skips its own repair, and clock_finish.tcl reads the
# constraints again before it repairs setup and hold at both corners. The 10 ps hold margin leaves room
# for the step from estimated to extracted parasitics, which took up to 3 ps of it.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish.tcl
export HOLD_SLACK_MARGIN = 10

# Global route
# route_limits.tcl repairs after global routing in place of the stage's own repair, so that hold cells go
# only to ends that miss the margin, and then mends the slew and load of the delay cells it added.
export SKIP_INCREMENTAL_REPAIR = 1

# Clock layers
# The tree is built and timed with its wires estimated on M5, and the router keeps the trunk on M4 to M7
# but routes the nets to register pins as signals, 72% of their length on M2 and M3 in release 2.2, with
# 58% more resistance than the estimate. Every net that a clock buffer or gate drives is therefore held to
# M4 to M7 before global routing and in the ECO's route. On release 2.1's placement with the gates at
# their registers' centre, this took the registers' spread on the global routes' estimate from 25.8 to
# 23.1 ps, for two more congested gcells.
export CLOCK_LAYERS = M4-M7
export PRE_GLOBAL_ROUTE_TCL = $(CLOCK_LAYERS_TCL)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_limits.tcl

# Detailed route and fill
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
