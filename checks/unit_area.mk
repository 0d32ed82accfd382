# Cell area, cells and flip-flops by unit

UNIT_AREA_DIR ?= $(PRODUCT_DIR)/unit-area
UNIT_AREA_FLAT ?= $(SYNTH_DIR)/synth_results.txt
UNIT_GATE_MODULE = tkl_clock_gate

.PHONY: unit-area unit-area-bad

# The synthesis is run again with the flow's settings and its own outputs, and the units must add up to
# the flat synthesis of the same RTL, so the flow's netlist is brought up to date first.
unit-area: $(NETLIST)
	@mkdir -p $(UNIT_AREA_DIR)
	@rm -f $(UNIT_AREA_DIR)/unit_area.txt
	@$(SYNTH_ENV) SYNTH_OUT=$(UNIT_AREA_DIR) SYNTH_TOP=tklink SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(LEFS)" \
	    UNIT_GATE_MODULE=$(UNIT_GATE_MODULE) UNIT_FLAT_RESULTS=$(UNIT_AREA_FLAT) \
	    $(UNIT_AREA_COMMAND) > $(UNIT_AREA_DIR)/unit_area.log 2>&1; \
	status=$$?; \
	if [ -f $(UNIT_AREA_DIR)/unit_area.txt ]; then cat $(UNIT_AREA_DIR)/unit_area.txt; fi; \
	if [ $$status -ne 0 ]; then tail -n 5 $(UNIT_AREA_DIR)/unit_area.log; fi; \
	exit $$status

# Bad input
# A copy of the flat results with one register more. This passes only when unit-area fails on it.
UNIT_AREA_BAD_DIR = $(UNIT_AREA_DIR)/bad

unit-area-bad: $(NETLIST)
	@mkdir -p $(UNIT_AREA_BAD_DIR)
	awk '$$1 == "registers" {$$2 = $$2 + 1} {print}' $(UNIT_AREA_FLAT) > $(UNIT_AREA_BAD_DIR)/flat_results.txt
	test $$(diff $(UNIT_AREA_FLAT) $(UNIT_AREA_BAD_DIR)/flat_results.txt | grep -c '^>') -eq 1
	! $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile unit-area \
	    UNIT_AREA_DIR=$(UNIT_AREA_BAD_DIR) UNIT_AREA_FLAT=$(UNIT_AREA_BAD_DIR)/flat_results.txt
	grep -q 'differs from the flat synthesis (cells +0, registers -1' $(UNIT_AREA_BAD_DIR)/unit_area.log
