# Hand-off views: GDS, LEF, Liberty at SS and FF in both modes, netlist with scan definition, SPEF and SDC

VIEW_DIR = $(BUILD_DIR)/views
VIEW_FILES = tklink.gds tklink.lef tklink_slow.lib tklink_fast.lib tklink_shift_slow.lib tklink_shift_fast.lib \
    tklink.v tklink.scandef tklink.spef tklink_func_1200.sdc tklink_func_1060.sdc tklink_shift.sdc tklink_spares.txt
VIEW_INPUTS = $(FINAL_DIR)/tklink.gds $(PROJECT_DIR)/flow/views.tcl $(PROJECT_DIR)/flow/openings.tcl

.PHONY: views

views: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))
	ls -l $^

# Copies of the final stage
# The kit has one set of extraction rules, so one SPEF serves both corners.
$(VIEW_DIR)/tklink.gds $(VIEW_DIR)/tklink.v $(VIEW_DIR)/tklink.spef: $(VIEW_DIR)/%: $(FINAL_DIR)/tklink.gds
	mkdir -p $(VIEW_DIR)
	cp $(FINAL_DIR)/$* $@

# Scan definition, traced from the final database, which holds the hold and repair buffers on the chains
$(VIEW_DIR)/tklink.scandef: $(FINAL_DIR)/tklink.gds $(PROJECT_DIR)/flow/scan_def.tcl $(PROJECT_DIR)/flow/buffer_walk.tcl
	mkdir -p $(VIEW_DIR)
	SCAN_DB=$(FINAL_DIR)/tklink.odb SCAN_DEF_FILE=$@ $(LAYOUT_COMMAND) $(PROJECT_DIR)/flow/scan_def.tcl \
	    > $(VIEW_DIR)/scan_def.log 2>&1 || { rm -f $@; tail -5 $(VIEW_DIR)/scan_def.log; exit 1; }

# Spare cells with their masters, places and state, for the chip team's metal-only fixes
$(VIEW_DIR)/tklink_spares.txt: $(FINAL_DIR)/tklink.gds $(PROJECT_DIR)/flow/spare_list.tcl
	mkdir -p $(VIEW_DIR)
	SPARE_DB=$(FINAL_DIR)/tklink.odb SPARE_LIST=$@ $(LAYOUT_COMMAND) $(PROJECT_DIR)/flow/spare_list.tcl \
	    > $(VIEW_DIR)/spare_list.log 2>&1 || { rm -f $@; tail -5 $(VIEW_DIR)/spare_list.log; exit 1; }
	tail -n 1 $(VIEW_DIR)/spare_list.log

# The chip's top drives the ports itself, so the views are written without the set_driving_cell lines.
$(VIEW_DIR)/%_nodrive.sdc: $(PROJECT_DIR)/constraints/%.sdc
	mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@

view_session = VIEW_DB=$(FINAL_DIR)/tklink.odb VIEW_SPEF=$(FINAL_DIR)/tklink.spef VIEW_LIBS="$(1) $(MACRO_LIBS)" \
    VIEW_SDC=$(VIEW_DIR)/$(2)_nodrive.sdc $(3) $(LAYOUT_COMMAND) -threads $(TOOL_THREADS) $(PROJECT_DIR)/flow/views.tcl \
    > $(VIEW_DIR)/views_$(4).log 2>&1 || { tail -20 $(VIEW_DIR)/views_$(4).log; exit 1; }

# SS session: the slow model, the 1.2 GHz grade's functional constraints and the abstract
$(VIEW_DIR)/tklink_slow.lib $(VIEW_DIR)/tklink_func_1200.sdc $(VIEW_DIR)/tklink.lef &: $(VIEW_INPUTS) \
        $(VIEW_DIR)/func_nodrive.sdc
	$(call view_session,$(SLOW_CELL_LIBS),func,CORE_CLK_PERIOD=833 VIEW_MODEL=$(VIEW_DIR)/tklink_slow.lib \
	    VIEW_SDC_OUT=$(VIEW_DIR)/tklink_func_1200.sdc VIEW_LEF=$(VIEW_DIR)/tklink.lef,slow)

# The 1.06 GHz grade's functional constraints. The functional models hold no period, so they serve both.
$(VIEW_DIR)/tklink_func_1060.sdc: $(VIEW_INPUTS) $(VIEW_DIR)/func_nodrive.sdc
	$(call view_session,$(SLOW_CELL_LIBS),func,CORE_CLK_PERIOD=943 VIEW_SDC_OUT=$@,func_1060)

# FF session: the fast model alone
$(VIEW_DIR)/tklink_fast.lib: $(VIEW_INPUTS) $(VIEW_DIR)/func_nodrive.sdc
	$(call view_session,$(FAST_CELL_LIBS),func,CORE_CLK_PERIOD=833 VIEW_MODEL=$@,fast)

# Shift mode at SS: the slow shift model and the shift constraints
$(VIEW_DIR)/tklink_shift_slow.lib $(VIEW_DIR)/tklink_shift.sdc &: $(VIEW_INPUTS) $(VIEW_DIR)/shift_nodrive.sdc
	$(call view_session,$(SLOW_CELL_LIBS),shift,VIEW_MODEL=$(VIEW_DIR)/tklink_shift_slow.lib \
	    VIEW_SDC_OUT=$(VIEW_DIR)/tklink_shift.sdc,shift_slow)

# Shift mode at FF
$(VIEW_DIR)/tklink_shift_fast.lib: $(VIEW_INPUTS) $(VIEW_DIR)/shift_nodrive.sdc
	$(call view_session,$(FAST_CELL_LIBS),shift,VIEW_MODEL=$@,shift_fast)
