# Equivalence of the placed netlist and the RTL, included by checks/ci.mk

EQUIV_DIR = $(PRODUCT_DIR)/ci/equiv
EQUIV_DB = $(RESULTS_DIR)/3_place.odb
EQUIV_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
EQUIV_BUDGET_S = 900

# gatesyn writes the reference, and the inner stages that guide eqcheck
EQUIV_SYNTH = gatesyn $(PROJECT_DIR)/tools/equiv/stages.tcl
EQUIV_REF = gatesyn ref --top tklink $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out
EQUIV_CHECK = eqcheck --config

.PHONY: equiv

# Synthesis runs a second time only to write its stages, and must give the flow's netlist byte for byte.
# The scan outputs are taken off both sides, since the chains drive them only in the netlist, and scan_en is
# held at 0 by the job. The job also turns off eqcheck's control rule: each scan flop's SI reads a flop's
# output, the reset synchronizer's stages included, and such a reader of a reset path is one that the RTL
# lacks. eqcheck refuses inputs in its working folder and paths through a link, so it runs in the real
# folder with the inputs one below.
equiv: $(EQUIV_DB) $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH_ENV) SYNTH_OUT=$(EQUIV_DIR)/synth SYNTH_TOP=tklink SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(LEFS)" \
	    EQUIV_STAGES=$(EQUIV_DIR)/inputs/stages $(EQUIV_SYNTH) > $(EQUIV_DIR)/synth.log 2>&1 \
	    || (tail -30 $(EQUIV_DIR)/synth.log; exit 1)
	cmp $(EQUIV_DIR)/synth/tklink.v $(NETLIST) || (echo "The stages belong to another netlist than the flow's."; exit 1)
	$(EQUIV_REF) --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/inputs/tklink_ref.v $(RTL) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || (cat $(EQUIV_DIR)/ref.log; exit 1)
	NETLIST_DB=$(EQUIV_DB) NETLIST_OUT=$(EQUIV_DIR)/inputs/tklink_placed.v \
	    $(LAYOUT_COMMAND) $(PROJECT_DIR)/checks/ci/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	    || (cat $(EQUIV_DIR)/netlist.log; exit 1)
	python3 $(PROJECT_DIR)/checks/ci/drop_ports.py --top tklink --port scan_out \
	    $(EQUIV_DIR)/inputs/tklink_placed.v $(EQUIV_DIR)/inputs/tklink_placed_core.v
	@sed -e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')|" \
	    -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    $(PROJECT_DIR)/tools/equiv/tklink.job > $(EQUIV_DIR)/tklink.job
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_CHECK) tklink.job > check.log 2>&1; status=$$?; \
	    echo $$status > $(EQUIV_DIR)/check.status; grep -v 'the search is at work' $(EQUIV_DIR)/check.log; exit $$status
