# Trial change for the metal-only ECO: patched copies of the RTL and model, their cases, netlist and bench

# Each product's trial builds under its own build folder. Release 2.1's product keeps the names it had
# before the derivative's trial, so its record and CI's reach check are unchanged.
TRIAL_DIR = $(PRODUCT_DIR)/trial
TRIAL_SUFFIX = $(if $(filter tklink,$(PRODUCT)),,-$(PRODUCT))
TRIAL_SIGNOFF_CONFIG = signoff/trial$(TRIAL_SUFFIX).toml
TRIAL_SRC = $(TRIAL_DIR)/src
TRIAL_CASES = $(TRIAL_DIR)/cases
TRIAL_PATCHES = $(PROJECT_DIR)/eco/trial/rtl.patch $(PROJECT_DIR)/eco/trial/model.patch
TRIAL_RTL = $(addprefix $(TRIAL_SRC)/rtl/,$(notdir $(RTL)))
TRIAL_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile

.PHONY: trial-src trial-cases trial-synth trial-bench trial-reach trial-reach-bad

# Patched copies
trial-src: $(TRIAL_SRC)/.done

# The copy holds the product's own RTL list, since the bench compiles the whole folder.
$(TRIAL_SRC)/.done: $(RTL) $(wildcard $(PROJECT_DIR)/model/*.py) $(TRIAL_PATCHES)
	rm -rf $(TRIAL_SRC)
	mkdir -p $(TRIAL_SRC)/rtl $(TRIAL_SRC)/model
	cp $(RTL) $(TRIAL_SRC)/rtl/
	cp $(PROJECT_DIR)/model/*.py $(TRIAL_SRC)/model/
	$(foreach patch,$(TRIAL_PATCHES),patch -d $(TRIAL_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(patch) &&) true
	touch $@

# Cases
# The released generator runs from the copy, so it imports the patched model and writes its cases below
# the copy. Its problems must be exactly the rows of case_misses.txt. The rule changes matched bits only,
# so every stimulus must come out as released.
TRIAL_MISSES = $(PROJECT_DIR)/eco/trial/case_misses.txt

trial-cases: $(TRIAL_CASES)/.done

$(TRIAL_CASES)/.done: $(TRIAL_SRC)/.done $(PROJECT_DIR)/eco/trial/trial_case.py $(TRIAL_MISSES)
	rm -rf $(TRIAL_CASES) $(TRIAL_SRC)/tests
	-python3 $(TRIAL_SRC)/model/gen_cases.py > $(TRIAL_DIR)/gen_cases.log 2>&1
	tail -1 $(TRIAL_DIR)/gen_cases.log
	awk '/^[a-z_0-9]+: / { name = $$1 } /^  PROBLEM / { sub(/^  PROBLEM /, ""); print name " " $$0 }' \
	    $(TRIAL_DIR)/gen_cases.log > $(TRIAL_DIR)/gen_cases_problems.txt
	grep -v '^#' $(TRIAL_MISSES) | grep -v '^$$' | diff - $(TRIAL_DIR)/gen_cases_problems.txt
	grep -q "^$$(wc -l < $(TRIAL_DIR)/gen_cases_problems.txt) problems$$" $(TRIAL_DIR)/gen_cases.log
	mv $(TRIAL_SRC)/tests/cases $(TRIAL_CASES)
	@changed=0; for folder in $(PROJECT_DIR)/tests/cases/*/; do \
	  name=$$(basename $$folder); \
	  for file in info.hex stim.hex; do \
	    cmp -s $$folder/$$file $(TRIAL_CASES)/$$name/$$file || { echo "$$name/$$file differs from the release"; exit 1; }; \
	  done; \
	  records8=$$(diff $$folder/expect_l8.hex $(TRIAL_CASES)/$$name/expect_l8.hex | grep -c '^>'); \
	  records4=$$(diff $$folder/expect_l4.hex $(TRIAL_CASES)/$$name/expect_l4.hex | grep -c '^>'); \
	  if [ $$records8 -gt 0 ] || [ $$records4 -gt 0 ]; then \
	    changed=$$((changed + 1)); \
	    echo "$$name: $$records8 records changed at 8 lanes, $$records4 at 4 lanes"; \
	  fi; \
	done; \
	echo "$$changed of $$(ls -d $(PROJECT_DIR)/tests/cases/*/ | wc -l) released cases changed"
	python3 $(PROJECT_DIR)/eco/trial/trial_case.py --model $(TRIAL_SRC)/model --cases $(TRIAL_CASES) \
	    > $(TRIAL_DIR)/trial_case.log 2>&1 || { cat $(TRIAL_DIR)/trial_case.log; exit 1; }
	grep -h "lanes:\|cleared records\|problems" $(TRIAL_DIR)/trial_case.log
	touch $@

# Netlist
# The flow's own rule builds it. A rule here for the same file would call itself, since the inner make
# reads this file too.
trial-synth: $(TRIAL_SRC)/.done
	$(TRIAL_MAKE) synth BUILD_DIR=$(TRIAL_DIR) RTL="$(TRIAL_RTL)"

# Bench on the trial RTL, with the trial case in the last run
TRIAL_RUNS = $(filter-out $(lastword $(BENCH_RUNS)),$(BENCH_RUNS)) $(lastword $(BENCH_RUNS)),trial

trial-bench: $(TRIAL_SRC)/.done $(TRIAL_CASES)/.done
	$(TRIAL_MAKE) bench RTL_DIR=$(TRIAL_SRC)/rtl BENCH_DIR=$(TRIAL_DIR)/bench BENCH_RUNS="$(TRIAL_RUNS)" \
	    BENCH_ARGS=+cases=$(TRIAL_CASES)

# Reach of the trial case
# The released RTL must fail the trial case on exactly the records whose matched bit the rule clears.
# trial-reach-bad points the same check at the trial RTL, and succeeds only when the bench passes
# there and the check fails.
TRIAL_REACH_RTL ?= $(PRODUCT_RTL_DIR)
TRIAL_REACH_DIR ?= $(TRIAL_DIR)/reach

trial-reach: $(TRIAL_CASES)/.done
	rm -rf $(TRIAL_REACH_DIR)
	-$(TRIAL_MAKE) bench RTL_DIR=$(TRIAL_REACH_RTL) BENCH_DIR=$(TRIAL_REACH_DIR) BENCH_RUNS=trial \
	    BENCH_ARGS=+cases=$(TRIAL_CASES)
	python3 $(PROJECT_DIR)/eco/trial/reach_check.py $(TRIAL_REACH_DIR)/lanes8/trial.log \
	    --cleared "$$(sed -n 's/^  cleared records: //p' $(TRIAL_DIR)/trial_case.log)"

trial-reach-bad: $(TRIAL_SRC)/.done $(TRIAL_CASES)/.done
	@if $(TRIAL_MAKE) trial-reach TRIAL_REACH_RTL=$(TRIAL_SRC)/rtl TRIAL_REACH_DIR=$(TRIAL_DIR)/reach-bad; then \
	  echo "trial-reach passed on the trial RTL"; exit 1; \
	fi
	grep -qx "BENCH PASS" $(TRIAL_DIR)/reach-bad/lanes8/trial.log
	@echo "trial-reach failed on the trial RTL, where the bench passes"

# Layout and sign-off
# The metal-only stage (flow/metal_eco.mk, with ECO = trial) rebuilds the product's released layout, checks
# its DEF against the product's release sum and applies eco/trial/netlist.patch. The product's trial
# configuration then judges the patched layout against the trial RTL and cases.
# TRIAL_SIGNOFF_ARGS takes --record for the run that first writes the trial's rows of the record.
TRIAL_SIGNOFF_ARGS ?=

.PHONY: trial

trial: trial-synth trial-cases trial-reach
	$(TRIAL_MAKE) eco-metal ECO=trial
	signoff run $(TRIAL_SIGNOFF_CONFIG) $(TRIAL_SIGNOFF_ARGS)
	$(TRIAL_MAKE) trial-arrival trial-arrival-bad

# Clock arrival on the spare flip-flop's leaf
# The spare flip-flop is one more sink on the leaf of the port register whose clock it takes, and the
# metal-only stage can neither resize nor balance that leaf. The register's clock arrival is measured on
# the extracted parasitics of the released and the trial layout, at SS and FF. trial-arrival-bad asks
# for a register that does not exist, and succeeds only when the check fails.
TRIAL_ARRIVAL_REGISTER ?= u_link_out.lnk_data[4]
TRIAL_ARRIVAL_DIR ?= $(TRIAL_DIR)/arrival

leaf_arrival = ARRIVAL_DB=$(1)/tklink.odb ARRIVAL_SPEF=$(1)/tklink.spef ARRIVAL_OUT=$(TRIAL_ARRIVAL_DIR)/$(2).txt \
    ARRIVAL_BASE=$(3) ARRIVAL_REGISTER='$(TRIAL_ARRIVAL_REGISTER)' ARRIVAL_SDC=$(FUNC_SDC) \
    ARRIVAL_SLOW_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" ARRIVAL_FAST_LIBS="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
    $(LAYOUT_COMMAND) -threads $(TOOL_THREADS) $(PROJECT_DIR)/checks/leaf_arrival.tcl \
    > $(TRIAL_ARRIVAL_DIR)/$(2).log 2>&1 || { tail -n 5 $(TRIAL_ARRIVAL_DIR)/$(2).log; exit 1; }; \
    grep -A3 "^Leaf arrival" $(TRIAL_ARRIVAL_DIR)/$(2).log

.PHONY: trial-arrival trial-arrival-bad

trial-arrival: $(FINAL_DIR)/tklink.gds $(TRIAL_DIR)/final/tklink.gds $(PROJECT_DIR)/checks/leaf_arrival.tcl
	@rm -rf $(TRIAL_ARRIVAL_DIR)
	@mkdir -p $(TRIAL_ARRIVAL_DIR)
	@$(call leaf_arrival,$(FINAL_DIR),release,)
	@$(call leaf_arrival,$(TRIAL_DIR)/final,trial,$(TRIAL_ARRIVAL_DIR)/release.txt)

trial-arrival-bad: $(FINAL_DIR)/tklink.gds $(TRIAL_DIR)/final/tklink.gds
	@if $(TRIAL_MAKE) trial-arrival 'TRIAL_ARRIVAL_REGISTER=u_link_out.lnk_data[96]' \
	    TRIAL_ARRIVAL_DIR=$(TRIAL_DIR)/arrival-bad > $(TRIAL_DIR)/arrival-bad.log 2>&1; then \
	  echo "trial-arrival passed on a register that does not exist"; exit 1; \
	fi
	@grep "FAIL, 0 register clock pins match u_link_out.lnk_data\[96\]" $(TRIAL_DIR)/arrival-bad.log
	@echo "trial-arrival failed on a register that does not exist"
