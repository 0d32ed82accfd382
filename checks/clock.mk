# Clock network by level, its power split at the workload and each leaf's sensitivity to load

CLOCK_DIR ?= $(PRODUCT_DIR)/clock
# A sign-off run gives the routed layout, its typical-corner parasitics and the workload's activity.
CLOCK_POWER_RUN ?= $(PROJECT_DIR)/build/signoff/$(PRODUCT_NAME)-1200
CLOCK_POWER_LEFS = $(LEFS)
CLOCK_LIBRARY_DIR = $(PLATFORM_DIR)/lib/NLDM
CLOCK_BUFFER_LIBS = --library SS=$(wildcard $(CLOCK_LIBRARY_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*) \
    --library TT=$(wildcard $(CLOCK_LIBRARY_DIR)/asap7sc7p5t_INVBUF_LVT_TT_nldm_*.lib*)

clock_power = @mkdir -p $(CLOCK_DIR); \
    CLOCK_POWER_RUN=$(CLOCK_POWER_RUN) CLOCK_POWER_REPORT=$(CLOCK_DIR)/$(1).txt CLOCK_POWER_LEFS="$(CLOCK_POWER_LEFS)" \
    CLOCK_POWER_DB=$(2) CLOCK_POWER_RC=$(PROJECT_DIR)/flow/wire_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
    $(LAYOUT_COMMAND) $(PROJECT_DIR)/checks/clock_power.tcl > $(CLOCK_DIR)/$(1).log 2>&1 || \
    { tail -n 5 $(CLOCK_DIR)/$(1).log; exit 1; }; \
    grep -q "^  fixed .* reducible .* clock network" $(CLOCK_DIR)/$(1).txt || { echo "no power split in $(CLOCK_DIR)/$(1).txt"; exit 1; }; \
    cat $(CLOCK_DIR)/$(1).txt; \
    python3 $(PROJECT_DIR)/checks/clock_sensitivity.py $(CLOCK_DIR)/$(1).tsv $(CLOCK_BUFFER_LIBS)

.PHONY: clock-power clock-power-cts clock-power-bad

# The routed layout that the sign-off run read
clock-power:
	$(call clock_power,clock_power,)

# The tree stage, on the placement estimate, with the run's activity
clock-power-cts: $(RESULTS_DIR)/4_cts.odb
	$(call clock_power,clock_power_cts,$(RESULTS_DIR)/4_cts.odb)

# Bad input: the run's activity without one clock gate's output. This passes only when the measure fails
# on it.
CLOCK_BAD_RUN = $(CLOCK_DIR)/bad-run

clock-power-bad:
	rm -rf $(CLOCK_BAD_RUN)
	mkdir -p $(CLOCK_BAD_RUN)/activity
	ln -s $(abspath $(CLOCK_POWER_RUN))/layout $(abspath $(CLOCK_POWER_RUN))/parasitics $(abspath $(CLOCK_POWER_RUN))/power $(CLOCK_BAD_RUN)/
	awk '!done && /GCLK\)" / {done = 1; next} {print}' $(CLOCK_POWER_RUN)/activity/activity.tcl > $(CLOCK_BAD_RUN)/activity/activity.tcl
	test $$(wc -l < $(CLOCK_BAD_RUN)/activity/activity.tcl) -eq $$(( $$(wc -l < $(CLOCK_POWER_RUN)/activity/activity.tcl) - 1 ))
	! $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile clock-power CLOCK_POWER_RUN=$(CLOCK_BAD_RUN) \
	    CLOCK_DIR=$(CLOCK_DIR)/bad > $(CLOCK_DIR)/bad.log 2>&1
	grep -q "no workload activity for .*/GCLK" $(CLOCK_DIR)/bad/clock_power.log
