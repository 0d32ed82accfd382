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
MACRO_VIEWS = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeram_256x128.lef $(MACRO_VIEWS)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeram_256x128.lib $(MACRO_VIEWS)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Both corners are timed and repaired, each with the SRAMs' typical view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Floorplan
# The die is sized by outline.tcl from the netlist, so no utilization is set here.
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
export POST_RESIZE_TCL = $(FLOW_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
