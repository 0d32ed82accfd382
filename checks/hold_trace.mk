# Hold at the settings copies' D pins, on the tree stage's estimate and on a global route without repair

HOLD_TRACE_DB ?= $(RESULTS_DIR)/4_cts.odb
HOLD_TRACE_DIR ?= $(BUILD_DIR)/hold_trace
HOLD_TRACE_TRIALS ?= 1
HOLD_TRACE_REPAIR ?= flow
HOLD_TRACE_FIX_TCL ?=

.PHONY: hold-trace

hold-trace:
	@mkdir -p $(HOLD_TRACE_DIR)
	@HOLD_TRACE_DB=$(HOLD_TRACE_DB) HOLD_TRACE_REPORT=$(HOLD_TRACE_DIR)/hold_trace.txt \
	    HOLD_TRACE_SLOW_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" HOLD_TRACE_FAST_LIBS="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
	    HOLD_TRACE_SDC=$(FUNC_SDC) HOLD_TRACE_RC=$(PROJECT_DIR)/flow/wire_rc.tcl HOLD_TRACE_DONT_USE="$(FLOW_DONT_USE)" \
	    HOLD_TRACE_TRIALS=$(HOLD_TRACE_TRIALS) HOLD_TRACE_REPAIR=$(HOLD_TRACE_REPAIR) HOLD_TRACE_FIX_TCL=$(HOLD_TRACE_FIX_TCL) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_COMMAND) -threads $(TOOL_THREADS) $(PROJECT_DIR)/checks/hold_trace.tcl \
	    > $(HOLD_TRACE_DIR)/hold_trace.log 2>&1; \
	status=$$?; grep -A200 "^Hold at the D pins" $(HOLD_TRACE_DIR)/hold_trace.log | grep -v "^Hold trace: done"; \
	grep "^Hold trace:" $(HOLD_TRACE_DIR)/hold_trace.log || tail -n 5 $(HOLD_TRACE_DIR)/hold_trace.log; exit $$status
