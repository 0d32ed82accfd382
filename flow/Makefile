# Synthesis, floorplan and placement

BUILD_DIR = $(PROJECT_DIR)/build/flow
SYNTH_DIR = $(BUILD_DIR)/synth
NETLIST = $(SYNTH_DIR)/tklink.v
RESULTS_DIR = $(BUILD_DIR)/results/asap7/tklink/base

# Views
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_FAMILIES = AO INVBUF OA SEQ SIMPLE
SLOW_CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach family,$(CELL_FAMILIES),\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Packages are read first, since the units import them.
RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv)) \
    $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
FLOORPLAN_INPUTS = $(FUNC_SDC) $(PROJECT_DIR)/flow/config.mk $(addprefix $(PROJECT_DIR)/flow/,\
    outline.tcl floorplan.tcl scan_swap.tcl macros.tcl tapcell.tcl power.tcl)
PLACE_INPUTS = $(PROJECT_DIR)/flow/config.mk $(addprefix $(PROJECT_DIR)/flow/,\
    pins.tcl repair.tcl place_report.tcl)

.PHONY: synth floorplan place picture

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=tklink SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(LEFS)" \
	    $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# Layout
# The stock flow runs on the synthesized netlist. Its stages are called by their do- targets, since a
# netlist handed in this way would make every call of the flow start again from synthesis.
# DONT_USE_CELLS goes on the command line because the platform's settings replace the design's.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(BUILD_DIR) \
    SYNTH_NETLIST_FILES=$(NETLIST) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LAYOUT_VARS)

stage_def = STAGE_DB=$(RESULTS_DIR)/$(1).odb STAGE_DEF=$(RESULTS_DIR)/$(1).def \
    $(LAYOUT_COMMAND) $(PROJECT_DIR)/flow/write_def.tcl > $(RESULTS_DIR)/$(1).def.log 2>&1

floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(RESULTS_DIR)/2_floorplan.odb: $(NETLIST) $(FLOORPLAN_INPUTS)
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan,$(call stage_def,$(stage)) &&) true

place: $(RESULTS_DIR)/3_place.odb

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb $(PLACE_INPUTS)
	$(ORFS) do-place
	$(foreach stage,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_place,$(call stage_def,$(stage)) &&) true
	cat $(BUILD_DIR)/reports/asap7/tklink/base/3_place_summary.txt

# Picture of the placed layout
picture: $(BUILD_DIR)/tklink_place.png

$(BUILD_DIR)/tklink_place.png: $(RESULTS_DIR)/3_place.odb $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(RESULTS_DIR)/3_place.def PICTURE_PNG=$@ \
	    openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
