# Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the routed block

VIEW_DIR = $(BUILD_DIR)/views
VIEW_SDC = $(VIEW_DIR)/func_nodrive.sdc
FAST_CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach family,$(CELL_FAMILIES),\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_FF_nldm_*.lib*)))

.PHONY: views

views: $(VIEW_DIR)/tklink_slow.lib $(VIEW_DIR)/tklink_fast.lib $(VIEW_DIR)/tklink.scandef
	cp $(FINAL_DIR)/tklink.gds $(FINAL_DIR)/tklink.spef $(FINAL_DIR)/tklink.v $(VIEW_DIR)/
	ls -l $(VIEW_DIR)

# Scan definition, traced from the final database, which holds the hold and repair buffers on the chains
$(VIEW_DIR)/tklink.scandef: $(FINAL_DIR)/tklink.gds $(PROJECT_DIR)/flow/scan_def.tcl
	mkdir -p $(VIEW_DIR)
	SCAN_DB=$(FINAL_DIR)/tklink.odb SCAN_DEF_FILE=$@ $(LAYOUT_COMMAND) $(PROJECT_DIR)/flow/scan_def.tcl \
	    > $(VIEW_DIR)/scan_def.log 2>&1 || { rm -f $@; tail -5 $(VIEW_DIR)/scan_def.log; exit 1; }

# The chip's top drives the ports itself, so the views are written without the set_driving_cell lines.
$(VIEW_SDC): $(FUNC_SDC)
	mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/tklink_%.lib: $(FINAL_DIR)/tklink.gds $(VIEW_SDC) $(PROJECT_DIR)/flow/views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(FINAL_DIR)/tklink.odb VIEW_SPEF=$(FINAL_DIR)/tklink.spef \
	    VIEW_SDC=$(VIEW_SDC) \
	    VIEW_LIBS="$(if $(filter slow,$*),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS)) $(MACRO_LIBS)" \
	    $(LAYOUT_COMMAND) $(PROJECT_DIR)/flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 \
	    || (tail -20 $(VIEW_DIR)/views_$*.log; exit 1)
