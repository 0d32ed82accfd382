# Metal-only change of a released layout
# ECO names the change: its patch is eco/$(ECO)/netlist.patch and it builds in $(ECO) under the product's
# build folder. The product's released layout is rebuilt by the stages above and must give the DEF that
# its release recorded (RELEASE_DEF_SUM).

ECO ?=
ifneq ($(filter eco-release eco-metal,$(MAKECMDGOALS)),)
ifeq ($(ECO),)
$(error ECO must name the change, whose patch is eco/NAME/netlist.patch)
endif
endif
ECO_DIR ?= $(PRODUCT_DIR)/$(ECO)
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW_DIR)/results/asap7/tklink/base
ECO_REPORTS = $(ECO_FLOW_DIR)/reports/asap7/tklink/base
ECO_PATCH_FILE ?= $(PROJECT_DIR)/eco/$(ECO)/netlist.patch
ECO_ORFS = $(ORFS) WORK_HOME=$(ECO_FLOW_DIR)

.PHONY: eco-release eco-metal

# The released layout, checked against the release's DEF
eco-release: $(ECO_DIR)/start.def

$(ECO_DIR)/start.def: $(FINAL_DIR)/tklink.gds $(RELEASE_DEF_SUM)
	@echo "Released layout: $(FINAL_DIR)/tklink.def"
	cd $(FINAL_DIR) && sha256sum --check $(RELEASE_DEF_SUM)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS_DIR)/6_final.odb $(ECO_RESULTS)/6_0_release.odb
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_RESULTS)/6_0_release.sdc
	cp $(RESULTS_DIR)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FINAL_DIR)/tklink.def $@

# The patch on spares, then the final report and GDS of the changed layout
eco-metal: $(ECO_DIR)/final/tklink.gds

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/start.def $(ECO_PATCH_FILE) $(PROJECT_DIR)/flow/eco_metal.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal \
	    ECO_START=6_0_release ECO_PATCH=$(ECO_PATCH_FILE)
	@echo "ECO detailed route: $$(grep -c 'violation type' $(ECO_REPORTS)/6_0_eco_metal_drc.rpt) violations"
	@if grep -q 'violation type' $(ECO_REPORTS)/6_0_eco_metal_drc.rpt; then exit 1; fi

$(ECO_DIR)/final/tklink.gds: $(ECO_RESULTS)/6_1_fill.odb $(FINAL_INPUTS)
	$(ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO_DIR)/final
	$(foreach view,odb def v spef gds,cp $(ECO_RESULTS)/6_final.$(view) $(ECO_DIR)/final/tklink.$(view) &&) true
	cat $(ECO_REPORTS)/6_0_eco_metal.txt
