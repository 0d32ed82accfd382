# Synthesis and the layout stages

# Products
# PRODUCT=q128 builds the derivative, whose track queue is one 128x64 register file, from release 2.1's
# RTL with the queue and its wrapper taken from q128/rtl. Each product builds in a folder of its own.
# Both take release 2.1's pin places, so that either drops into the place of every release since 2.1,
# whatever its netlist; the IO placer would otherwise move tklink's pins with its placement.
PRODUCT ?= tklink
PIN_PLACES = $(PROJECT_DIR)/q128/pin_places.tcl
ifeq ($(PRODUCT),tklink)
PRODUCT_DIR = $(PROJECT_DIR)/build
PRODUCT_NAME = tklink
QUEUE_MACRO = fakeregfile_64x64
PRODUCT_RTL_DIR = $(PROJECT_DIR)/rtl
PRODUCT_RTL_STAMP =
DESIGN_FILES = $(PROJECT_DIR)/design.json $(PROJECT_DIR)/design-1060.json
RELEASE_DEF_SUM = $(PROJECT_DIR)/eco/release.sha256
PRODUCT_EXTRA_CHECKS =
else ifeq ($(PRODUCT),q128)
PRODUCT_DIR = $(PROJECT_DIR)/build/q128
PRODUCT_NAME = tklink-q128
QUEUE_MACRO = fakeregfile_128x64
QUEUE_PIN_COLUMN = 0.15
PRODUCT_RTL_DIR = $(PRODUCT_DIR)/rtl
PRODUCT_RTL_STAMP = $(DERIVATIVE_RTL_STAMP)
DESIGN_FILES = $(PROJECT_DIR)/design-q128.json $(PROJECT_DIR)/design-q128-1060.json
RELEASE_DEF_SUM = $(PROJECT_DIR)/eco/q128.sha256
PRODUCT_EXTRA_CHECKS = equiv trace-compare trace-compare-fault
RTL_DIR = $(PRODUCT_RTL_DIR)
BENCH_DIR = $(PRODUCT_DIR)/bench
else
$(error PRODUCT must be tklink or q128)
endif
export QUEUE_MACRO
SIGNOFF_CONFIG = $(PROJECT_DIR)/signoff/$(PRODUCT_NAME)-1200.toml
SLOW_GRADE_CONFIG = $(PROJECT_DIR)/signoff/$(PRODUCT_NAME).toml

BUILD_DIR ?= $(PRODUCT_DIR)/flow
SYNTH_DIR = $(BUILD_DIR)/synth
NETLIST = $(SYNTH_DIR)/tklink.v
RESULTS_DIR = $(BUILD_DIR)/results/asap7/tklink/base
LOG_DIR = $(BUILD_DIR)/logs/asap7/tklink/base
REPORT_DIR = $(BUILD_DIR)/reports/asap7/tklink/base

# Views
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_FAMILIES = AO INVBUF OA SEQ SIMPLE
SLOW_CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach family,$(CELL_FAMILIES),\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
FAST_CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach family,$(CELL_FAMILIES),\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_FF_nldm_*.lib*)))
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/$(QUEUE_MACRO).lib
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
    $(PLATFORM_DIR)/lef/$(QUEUE_MACRO).lef

# Packages are read first, since the units import them.
RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv)) \
    $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
DERIVATIVE_RTL = $(wildcard $(PROJECT_DIR)/q128/rtl/*.sv)
SHARED_RTL = $(filter-out $(addprefix %/,$(notdir $(DERIVATIVE_RTL)) tkl_rf_64x64.sv),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
ifeq ($(PRODUCT),q128)
RTL = $(sort $(filter %_pkg.sv,$(SHARED_RTL))) $(sort $(filter-out %_pkg.sv,$(SHARED_RTL)) $(DERIVATIVE_RTL))
endif

# The derivative's RTL folder, for the benches that compile a whole folder
DERIVATIVE_RTL_STAMP = $(PROJECT_DIR)/build/q128/rtl/.done

$(DERIVATIVE_RTL_STAMP): $(SHARED_RTL) $(DERIVATIVE_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	ln -s $(SHARED_RTL) $(DERIVATIVE_RTL) $(@D)/
	touch $@

bench bench-lanes4: $(PRODUCT_RTL_STAMP)
FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
FLOORPLAN_INPUTS = $(FUNC_SDC) $(PROJECT_DIR)/flow/config.mk $(addprefix $(PROJECT_DIR)/flow/,\
    outline.tcl floorplan.tcl scan_swap.tcl macros.tcl tapcell.tcl power.tcl)
PLACE_INPUTS = $(PROJECT_DIR)/flow/config.mk $(addprefix $(PROJECT_DIR)/flow/,\
    pins.tcl global_place.tcl scan_stitch.tcl buffer_walk.tcl spares.tcl openings.tcl repair.tcl place_report.tcl) \
    $(PIN_PLACES)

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
# It bars the platform's weak cells (x1p and xp) but frees the delay cells HB1xp67 to HB4xp67, with which
# hold repair pads the scan hops and the port registers, whose inputs have no minimum delay.
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
    O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(BUILD_DIR) QUEUE_MACRO=$(QUEUE_MACRO) QUEUE_PIN_COLUMN=$(QUEUE_PIN_COLUMN) PIN_PLACES=$(PIN_PLACES) \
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

# Clock tree
CTS_INPUTS = $(FUNC_SDC) $(PROJECT_DIR)/flow/config.mk $(addprefix $(PROJECT_DIR)/flow/,\
    wire_rc.tcl clock_prepare.tcl clock_sizing.tcl clock_finish.tcl clock_arrival.tcl scan_order.tcl buffer_walk.tcl)

.PHONY: cts
cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb $(CTS_INPUTS)
	$(ORFS) do-cts
	$(foreach stage,4_0_tree 4_cts,$(call stage_def,$(stage)) &&) true
	cd $(RESULTS_DIR) && sha256sum 3_place.def 4_0_tree.def
	cat $(REPORT_DIR)/4_scan_order.txt
	cat $(REPORT_DIR)/4_cts_summary.txt

# Clock figures of the tree and of the final layout
CLOCK_REPORT = CLOCK_REPORT_SLOW_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
    CLOCK_REPORT_FAST_LIBS="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
    CLOCK_REPORT_SDC=$(FUNC_SDC) CLOCK_REPORT_RC=$(PROJECT_DIR)/flow/wire_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
    $(LAYOUT_COMMAND) -threads $(TOOL_THREADS) $(PROJECT_DIR)/checks/clock_report.tcl

.PHONY: clock-report clock-report-cts clock-report-final

clock-report: clock-report-cts clock-report-final

clock-report-cts: $(RESULTS_DIR)/4_cts.odb
	@CLOCK_REPORT_DB=$< $(CLOCK_REPORT) > $(BUILD_DIR)/clock_report_cts.log 2>&1; \
	    status=$$?; grep -A8 "^Clock report" $(BUILD_DIR)/clock_report_cts.log; exit $$status

# Picture of the tree over the placement: buffers by size, gates in red, never-gated nets in orange
.PHONY: tree-picture
tree-picture: $(BUILD_DIR)/tree.png

$(BUILD_DIR)/tree.png: $(RESULTS_DIR)/4_cts.odb $(PROJECT_DIR)/flow/tree_map.py $(PROJECT_DIR)/flow/congestion_map.py
	python3 $(PROJECT_DIR)/flow/tree_map.py $(addprefix --lef ,$(filter %fakeram_256x128.lef %$(QUEUE_MACRO).lef,$(LEFS))) \
	    $(RESULTS_DIR)/4_cts.def $@

# Routing
ROUTE_INPUTS = $(PROJECT_DIR)/flow/config.mk $(CLOCK_LAYERS_TCL) $(addprefix $(PROJECT_DIR)/flow/,fill.tcl route_limits.tcl route_report.tcl)
route_report = STAGE_DB=$(1) $(LAYOUT_COMMAND) -threads $(TOOL_THREADS) $(PROJECT_DIR)/flow/route_report.tcl \
    > $(REPORT_DIR)/$(basename $(notdir $(1)))_keepout.txt 2>&1 || \
    { tail -20 $(REPORT_DIR)/$(basename $(notdir $(1)))_keepout.txt; exit 1; }; \
    tail -1 $(REPORT_DIR)/$(basename $(notdir $(1)))_keepout.txt

.PHONY: route
route: $(RESULTS_DIR)/5_3_fillcell.odb

# The route stage ends with the fill cells. The ECO stage then writes 5_route.odb, which the final stage
# reads. The congestion report lists the gcells over their adjusted capacity after the last global route,
# and the detailed router's report lists the violations it left.
$(RESULTS_DIR)/5_3_fillcell.odb: $(RESULTS_DIR)/4_cts.odb $(ROUTE_INPUTS)
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc
	$(foreach stage,5_1_grt 5_3_fillcell,$(call stage_def,$(stage)) &&) true
	@echo "Global route: $$(grep -c 'violation type' $(REPORT_DIR)/congestion_after_repair.rpt) congested gcells"
	@echo "Detailed route: $$(grep -c 'violation type' $(REPORT_DIR)/5_route_drc.rpt) violations"
	$(call route_report,$@)

# Picture of the placed cells by unit, with the gcells that global routing left over capacity in red
.PHONY: congestion-picture
congestion-picture: $(BUILD_DIR)/congestion.png

$(BUILD_DIR)/congestion.png: $(RESULTS_DIR)/5_3_fillcell.odb $(PROJECT_DIR)/flow/congestion_map.py
	python3 $(PROJECT_DIR)/flow/congestion_map.py $(addprefix --lef ,$(filter %fakeram_256x128.lef %$(QUEUE_MACRO).lef,$(LEFS))) \
	    $(RESULTS_DIR)/5_1_grt.def $(REPORT_DIR)/congestion_after_repair.rpt $@

# ECO on the routed block
# It repairs slew, load and hold on extracted parasitics, legalizes only new and resized cells, and routes
# their nets again.
ECO_INPUTS = $(PROJECT_DIR)/flow/config.mk $(CLOCK_LAYERS_TCL) $(addprefix $(PROJECT_DIR)/flow/,eco.tcl leaf_skew.tcl clock_arrival.tcl route_report.tcl)

.PHONY: eco
eco: $(RESULTS_DIR)/5_route.odb

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_3_fillcell.odb $(ECO_INPUTS)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call stage_def,5_route)
	cat $(REPORT_DIR)/5_4_eco_summary.txt
	@echo "ECO detailed route: $$(grep -c 'violation type' $(REPORT_DIR)/5_4_eco_drc.rpt) violations"
	$(call route_report,$@)

# Final report, GDS and the hand-off copies of the routed block
FINAL_DIR = $(BUILD_DIR)/final
FINAL_INPUTS = $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/layer_rc.tcl $(PROJECT_DIR)/flow/final_report.tcl

.PHONY: final
final: $(FINAL_DIR)/tklink.gds

$(FINAL_DIR)/tklink.gds: $(RESULTS_DIR)/5_route.odb $(FINAL_INPUTS)
	$(ORFS) do-finish do-gds
	mkdir -p $(FINAL_DIR)
	$(foreach view,odb def v spef gds,cp $(RESULTS_DIR)/6_final.$(view) $(FINAL_DIR)/tklink.$(view) &&) true
	cat $(REPORT_DIR)/6_final_summary.txt

# Clock figures of the final layout, on its extracted parasitics
clock-report-final: $(FINAL_DIR)/tklink.gds
	@CLOCK_REPORT_DB=$(FINAL_DIR)/tklink.odb CLOCK_REPORT_SPEF=$(FINAL_DIR)/tklink.spef $(CLOCK_REPORT) \
	    > $(BUILD_DIR)/clock_report_final.log 2>&1; \
	    status=$$?; grep -A8 "^Clock report" $(BUILD_DIR)/clock_report_final.log; exit $$status

# Picture of the routed layout, small enough for the README
.PHONY: picture-final
picture-final: $(BUILD_DIR)/tklink_final.png

$(BUILD_DIR)/tklink_final.png: $(FINAL_DIR)/tklink.gds $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(FINAL_DIR)/tklink.def PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	    openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl > $(BUILD_DIR)/picture_final.log 2>&1

# Failing setup endpoints at SS by launching and capturing register: the final database on its SPEF, or a
# placed one on the placement estimate with CLASSES_SPEF empty. CORE_CLK_PERIOD picks the grade,
# CLASSES_SLACK_MAX (ps) lists passing classes too, and CLASSES_GATES=1 adds each clock gate's enable.
CLASSES_DB ?= $(FINAL_DIR)/tklink.odb
CLASSES_SPEF ?= $(FINAL_DIR)/tklink.spef
CLASSES_REPORT ?= $(BUILD_DIR)/timing_classes.txt

.PHONY: timing-classes
timing-classes:
	CLASSES_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" CLASSES_DB=$(CLASSES_DB) CLASSES_SPEF="$(CLASSES_SPEF)" \
	    CLASSES_SLACK_MAX=$(or $(CLASSES_SLACK_MAX),0) CLASSES_GATES=$(or $(CLASSES_GATES),0) \
	    CLASSES_SDC=$(FUNC_SDC) CLASSES_REPORT=$(CLASSES_REPORT) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_COMMAND) -threads $(TOOL_THREADS) $(PROJECT_DIR)/flow/timing_classes.tcl \
	    > $(CLASSES_REPORT:.txt=.log) 2>&1 || { tail -n 5 $(CLASSES_REPORT:.txt=.log); exit 1; }
	cat $(CLASSES_REPORT)

# Global route of a placed database, without the tree, to rank floorplan and RTL ideas by congestion
# before the tree is built. It reads 12 congested gcells on release 1.1's placement, where the flow's
# own global route after the tree reads 17.
PLACED_ROUTE_DB ?= $(RESULTS_DIR)/3_place.odb
PLACED_ROUTE_REPORT ?= $(BUILD_DIR)/placed_route.rpt

.PHONY: placed-route
placed-route:
	PLACED_ROUTE_DB=$(PLACED_ROUTE_DB) PLACED_ROUTE_REPORT=$(PLACED_ROUTE_REPORT) \
	    $(LAYOUT_COMMAND) -threads $(TOOL_THREADS) $(PROJECT_DIR)/flow/placed_route.tcl \
	    > $(PLACED_ROUTE_REPORT:.rpt=.log) 2>&1 || { tail -n 5 $(PLACED_ROUTE_REPORT:.rpt=.log); exit 1; }
	@echo "Placed global route: $$(grep -c 'violation type' $(PLACED_ROUTE_REPORT)) congested gcells"
