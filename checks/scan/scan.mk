# Scan definition and the scan shift simulation

include $(PROJECT_DIR)/tools/scan.mk

# The final database once there is one, else the placed one
SCAN_DB ?= $(lastword $(wildcard $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/6_final.odb))
SCAN_DEF_FILE ?= $(RESULTS_DIR)/tklink.scandef
SCAN_SIM_DIR ?= $(PRODUCT_DIR)/scan/sim
SCAN_NETLIST ?= $(SCAN_SIM_DIR)/tklink_scan.v
SCAN_SWAPPED_NETLIST = $(SCAN_SIM_DIR)/tklink_scan_swapped.v
SCAN_SEED ?= 1

.PHONY: scan-def scan-sim scan-sim-swapped

# Scan definition
scan-def: $(SCAN_DEF_FILE)

$(SCAN_DEF_FILE): $(SCAN_DB) $(PROJECT_DIR)/flow/scan_def.tcl $(PROJECT_DIR)/flow/buffer_walk.tcl
	@test -n "$(SCAN_DB)" || { echo "No placed or final database in $(RESULTS_DIR)"; exit 1; }
	SCAN_DB=$(SCAN_DB) SCAN_DEF_FILE=$@ $(LAYOUT_COMMAND) $(PROJECT_DIR)/flow/scan_def.tcl > $@.log 2>&1 \
	    || { rm -f $@; tail -5 $@.log; exit 1; }
	grep "^Scan" $@.log

# Netlist and cell models
$(SCAN_NETLIST): $(SCAN_DB) $(PROJECT_DIR)/checks/scan/netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ $(LAYOUT_COMMAND) $(PROJECT_DIR)/checks/scan/netlist.tcl > $@.log 2>&1 \
	    || { rm -f $@; tail -5 $@.log; exit 1; }

# The platform's models are written for the RVT cells. The netlist uses the LVT and SLVT cells, which
# have the same functions, so each gets a renamed copy. dff.v is left out because it redefines the
# plain flip-flops for another simulator.
SCAN_CELL_MODELS = $(filter-out %/dff.v,$(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)))

$(SCAN_SIM_DIR)/cells_%.v: $(SCAN_CELL_MODELS)
	mkdir -p $(@D)
	cat $(SCAN_CELL_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Chain tables
$(SCAN_SIM_DIR)/scan_chains.svh: $(SCAN_DEF_FILE) $(PROJECT_DIR)/checks/scan/scan_bench.py
	mkdir -p $(@D)
	python3 $(PROJECT_DIR)/checks/scan/scan_bench.py $(SCAN_DEF_FILE) $@

# Simulation
SCAN_SOURCES = $(PROJECT_DIR)/checks/scan/scan_tb.sv $(SCAN_SIM_DIR)/cells_L.v $(SCAN_SIM_DIR)/cells_SL.v \
    $(PROJECT_DIR)/sim/fakeram_256x128.v $(PROJECT_DIR)/sim/$(QUEUE_MACRO).v
SCAN_INPUTS = $(SCAN_SOURCES) $(SCAN_SIM_DIR)/scan_chains.svh

define scan_run
	$(SCAN_SIM) --top scan_tb --seed $(SCAN_SEED) +incdir+$(SCAN_SIM_DIR) $(SCAN_SOURCES) $(1) > $(2) 2>&1; \
	    status=$$?; grep "^chain\|^SCAN\|^ERROR\|^  edge" $(2) | head -24; \
	    [ $$status -eq 0 ] && grep -qx "SCAN PASS" $(2)
endef

scan-sim: $(SCAN_INPUTS) $(SCAN_NETLIST)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_SIM_DIR)/scan_sim.log)

# The same run on a copy with two elements of chain 0 swapped, which must fail.
$(SCAN_SWAPPED_NETLIST): $(SCAN_NETLIST) $(SCAN_DEF_FILE) $(PROJECT_DIR)/checks/scan/swap_elements.py
	python3 $(PROJECT_DIR)/checks/scan/swap_elements.py $(SCAN_DEF_FILE) $(SCAN_NETLIST) $@

scan-sim-swapped: $(SCAN_INPUTS) $(SCAN_SWAPPED_NETLIST)
	$(call scan_run,$(SCAN_SWAPPED_NETLIST),$(SCAN_SIM_DIR)/scan_sim_swapped.log)
