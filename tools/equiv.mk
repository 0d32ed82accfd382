# Equivalence of the placed netlist and the RTL, included by checks/ci.mk

EQUIV_DIR = $(PRODUCT_DIR)/ci/equiv
EQUIV_DB = $(RESULTS_DIR)/3_place.odb
EQUIV_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
EQUIV_BUDGET_S = 900

# gatesyn writes the reference, and the inner stages that guide eqcheck
EQUIV_SYNTH = gatesyn $(PROJECT_DIR)/tools/equiv/stages.tcl
EQUIV_REF = gatesyn ref --top tklink $(addprefix --lib ,$(EQUIV_LIBS))
EQUIV_CHECK = eqcheck --config

# Synthesis again, for its stages alone: $(1) its output folder, $(2) the stages folder, $(3) its log.
# -stages leaves the netlist as it is, so anything but the flow's netlist byte for byte fails.
define equiv_stages
$(SYNTH_ENV) SYNTH_OUT=$(1) SYNTH_TOP=tklink SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
    SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(LEFS)" \
    EQUIV_STAGES=$(2) $(EQUIV_SYNTH) > $(3) 2>&1 \
    || (tail -30 $(3); exit 1)
cmp $(1)/tklink.v $(NETLIST) || (echo "The stages belong to another netlist than the flow's."; exit 1)
endef

# A job from its template: $(1) the template, $(2) the time budget in seconds, $(3) the job written
equiv_job = sed -e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')|" \
    -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@BUDGET@|$(2)|" $(1) > $(3)

.PHONY: equiv

# The scan outputs are taken off both sides, since the chains drive them only in the netlist, and scan_en is
# held at 0 by the job. The job also turns off eqcheck's control rule: each scan flop's SI reads a flop's
# output, the reset synchronizer's stages included, and such a reader of a reset path is one that the RTL
# lacks. eqcheck refuses inputs in its working folder and paths through a link, so it runs in the real
# folder with the inputs one below.
equiv: $(EQUIV_DB) $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(call equiv_stages,$(EQUIV_DIR)/synth,$(EQUIV_DIR)/inputs/stages,$(EQUIV_DIR)/synth.log)
	$(EQUIV_REF) --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/inputs/tklink_ref.v $(RTL) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || (cat $(EQUIV_DIR)/ref.log; exit 1)
	NETLIST_DB=$(EQUIV_DB) NETLIST_OUT=$(EQUIV_DIR)/inputs/tklink_placed.v \
	    $(LAYOUT_COMMAND) $(PROJECT_DIR)/checks/ci/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	    || (cat $(EQUIV_DIR)/netlist.log; exit 1)
	python3 $(PROJECT_DIR)/checks/ci/drop_ports.py --top tklink --port scan_out \
	    $(EQUIV_DIR)/inputs/tklink_placed.v $(EQUIV_DIR)/inputs/tklink_placed_core.v
	@$(call equiv_job,$(PROJECT_DIR)/tools/equiv/tklink.job,$(EQUIV_BUDGET_S),$(EQUIV_DIR)/tklink.job)
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_CHECK) tklink.job > check.log 2>&1; status=$$?; \
	    echo $$status > $(EQUIV_DIR)/check.status; grep -v 'the search is at work' $(EQUIV_DIR)/check.log; exit $$status

# Equivalence of the synthesized netlist and the RTL
# The sign-off command proves the final netlist equal to the synthesized one, so this proof closes the chain
# from the RTL to the routed block. The synthesized netlist has no scan chains yet, so every port is compared
# and the control rule stays on. The proof and its fault each run in a folder of their own from the same
# inputs, and pass only on eqcheck's exit 0 and exit 1.
SYNTH_EQUIV_DIR = $(PRODUCT_DIR)/synth-equiv
SYNTH_EQUIV_BUDGET_S = 1800
SYNTH_EQUIV_JOB = $(PROJECT_DIR)/tools/equiv/synth.job
SYNTH_EQUIV_FAULT_PORT = lnk_data[4]

.PHONY: synth-equiv synth-equiv-fault

$(SYNTH_EQUIV_DIR)/inputs/.done: $(NETLIST) $(SYNTH_EQUIV_JOB) $(PROJECT_DIR)/tools/equiv/stages.tcl $(PROJECT_DIR)/tools/synth.tcl
	rm -rf $(SYNTH_EQUIV_DIR)/inputs
	mkdir -p $(SYNTH_EQUIV_DIR)/inputs
	$(call equiv_stages,$(SYNTH_EQUIV_DIR)/inputs/synth,$(SYNTH_EQUIV_DIR)/inputs/stages,$(SYNTH_EQUIV_DIR)/inputs/synth.log)
	$(EQUIV_REF) --findings $(SYNTH_EQUIV_DIR)/inputs/findings.txt -o $(SYNTH_EQUIV_DIR)/inputs/tklink_ref.v $(RTL) \
	    > $(SYNTH_EQUIV_DIR)/inputs/ref.log 2>&1 || (cat $(SYNTH_EQUIV_DIR)/inputs/ref.log; exit 1)
	@$(call equiv_job,$(SYNTH_EQUIV_JOB),$(SYNTH_EQUIV_BUDGET_S),$(SYNTH_EQUIV_DIR)/inputs/synth.job)
	touch $@

# One proof in a fresh folder: $(1) is the folder's name, $(2) the command that writes its netlist
define synth_equiv_run
rm -rf $(SYNTH_EQUIV_DIR)/$(1)
mkdir -p $(SYNTH_EQUIV_DIR)/$(1)/inputs
cp -r $(addprefix $(SYNTH_EQUIV_DIR)/inputs/,stages tklink_ref.v tklink_ref.v.boxes) $(SYNTH_EQUIV_DIR)/$(1)/inputs/
cp $(SYNTH_EQUIV_DIR)/inputs/synth.job $(SYNTH_EQUIV_DIR)/$(1)/
$(2)
@cd $$(realpath $(SYNTH_EQUIV_DIR)/$(1)) && $(EQUIV_CHECK) synth.job > check.log 2>&1; \
    echo $$? > $(SYNTH_EQUIV_DIR)/$(1)/check.status
endef

synth-equiv: $(SYNTH_EQUIV_DIR)/inputs/.done
	$(call synth_equiv_run,proof,cp $(NETLIST) $(SYNTH_EQUIV_DIR)/proof/inputs/tklink_synth.v)
	@grep -v 'the search is at work' $(SYNTH_EQUIV_DIR)/proof/check.log | tail -n 3
	@test "$$(cat $(SYNTH_EQUIV_DIR)/proof/check.status)" = 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' $(SYNTH_EQUIV_DIR)/proof/check.log \
	    || { echo "SYNTH EQUIV FAIL: exit $$(cat $(SYNTH_EQUIV_DIR)/proof/check.status)"; exit 1; }
	@echo "SYNTH EQUIV PASS: $(notdir $(NETLIST)) of $(PRODUCT_NAME) equals the RTL"

synth-equiv-fault: $(SYNTH_EQUIV_DIR)/inputs/.done
	$(call synth_equiv_run,fault,python3 $(PROJECT_DIR)/checks/ci/invert_port.py --port '$(SYNTH_EQUIV_FAULT_PORT)' \
	    $(NETLIST) $(SYNTH_EQUIV_DIR)/fault/inputs/tklink_synth.v)
	@if [ "$$(cat $(SYNTH_EQUIV_DIR)/fault/check.status)" = 1 ]; then \
	    echo "caught port_inverted: $$(grep -m 1 'Verdict:' $(SYNTH_EQUIV_DIR)/fault/check.log | sed 's/.*Verdict:/Verdict:/' | cut -c1-160)"; \
	else \
	    echo "MISSED port_inverted: exit $$(cat $(SYNTH_EQUIV_DIR)/fault/check.status), where only 1 (not equivalent) counts"; exit 1; \
	fi
