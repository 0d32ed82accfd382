# Continuous integration steps, each counted as passed or failed

include $(PROJECT_DIR)/tools/equiv.mk

CI_DIR = $(PROJECT_DIR)/build/ci
UNIT_CHECKS = $(basename $(notdir $(wildcard $(PROJECT_DIR)/tests/unit/*_check.py)))
PLACED_DB = $(RESULTS_DIR)/3_place.odb
PLACED_DEF = $(RESULTS_DIR)/3_place.def

# Lanes of steps
# The lanes run side by side and the steps of a lane one after another. A step named q128-NAME runs ci-NAME
# on the derivative. The layout lanes run the flow at the thread count of the releases, so that the
# placement is the release's.
CI_LANES = release-rtl derivative-rtl release-layout derivative-layout
CI_LANE_release-rtl = cases model $(addprefix unit-,$(UNIT_CHECKS)) function lanes4 shift
CI_LANE_derivative-rtl = q128-function q128-lanes4 q128-shift traces
CI_LANE_release-layout = flow place-sum placed-func placed-shift floorplan faults equiv early
CI_LANE_derivative-layout = q128-flow q128-placed-func q128-placed-shift q128-floorplan q128-early

.PHONY: ci ci-lane-% ci-cases ci-model ci-function ci-lanes4 ci-shift ci-flow ci-place-sum ci-floorplan ci-faults \
    ci-equiv ci-early ci-traces

# A failed step does not stop the run, so that one landing shows every fault. Only the flow step of each
# product may build its layout, so a step that needs it fails at once when the flow did.
ci:
	@rm -rf $(CI_DIR)/logs $(CI_DIR)/q128
	@mkdir -p $(CI_DIR)/logs
	@start=$$(date +%s); \
	for lane in $(CI_LANES); do \
	    $(MAKE) --no-print-directory ci-lane-$$lane > $(CI_DIR)/logs/lane-$$lane.log 2>&1 & \
	done; wait; \
	for lane in $(CI_LANES); do cat $(CI_DIR)/logs/lane-$$lane.log; done; \
	passed=$$(cat $(CI_DIR)/logs/*.verdict | grep -c PASS); \
	failed=$$(cat $(CI_DIR)/logs/*.verdict | grep -vc PASS); \
	echo "$$passed passed, $$failed failed, in $$(($$(date +%s) - start)) s"; \
	test $$failed -eq 0 && test $$passed -gt 0

ci-lane-%:
	@for step in $(CI_LANE_$*); do \
	    start=$$(date +%s); \
	    case $$step in \
	        q128-*) product="PRODUCT=q128 CI_DIR=$(CI_DIR)/q128"; target=ci-$${step#q128-} ;; \
	        *) product=; target=ci-$$step ;; \
	    esac; \
	    built="-o $(NETLIST) -o $(PLACED_DB)"; \
	    if [ $$target = ci-flow ]; then built=; \
	    elif [ -n "$$product" ]; then built="-o $(PROJECT_DIR)/build/q128/flow/synth/tklink.v \
	        -o $(PROJECT_DIR)/build/q128/flow/results/asap7/tklink/base/3_place.odb"; fi; \
	    if $(MAKE) --no-print-directory $$built $$product $$target > $(CI_DIR)/logs/$$step.log 2>&1; then \
	        verdict=PASS; lines=12; \
	    else \
	        verdict=FAIL; lines=40; \
	    fi; \
	    echo $$verdict > $(CI_DIR)/logs/$$step.verdict; \
	    echo "$$verdict $$step, $$(($$(date +%s) - start)) s"; \
	    tail -n $$lines $(CI_DIR)/logs/$$step.log | sed 's/^/    /'; \
	done

# Release 2.1's placement
# CI places release 2.1 as the release run does, so its placed DEF must have the release's sum.
ci-place-sum:
	cd $(RESULTS_DIR) && sha256sum --check $(PROJECT_DIR)/eco/release-place.sha256

# Traces of the derivative against release 2.1's
ci-traces:
	$(MAKE) --no-print-directory trace-compare trace-compare-fault TRACE_DIR=$(CI_DIR)/traces

# Test cases
# The generator writes beside its own folder, so a copy of the model under build/ writes its cases there.
ci-cases:
	rm -rf $(CI_DIR)/cases
	mkdir -p $(CI_DIR)/cases/model
	cp $(PROJECT_DIR)/model/*.py $(CI_DIR)/cases/model/
	python3 $(CI_DIR)/cases/model/gen_cases.py > $(CI_DIR)/cases/gen_cases.log
	diff -r -q $(PROJECT_DIR)/tests/cases $(CI_DIR)/cases/tests/cases
	@echo "The regenerated cases equal the committed ones."

# Model and unit checks
ci-model:
	python3 $(PROJECT_DIR)/model/test_model.py

ci-unit-%:
	python3 $(PROJECT_DIR)/tests/unit/$*.py --out $(CI_DIR)/unit

# Sign-off of the sources
# An open item is allowed while the pending list covers it, so the verdict may be OPEN or PARTIAL. The
# 1.06 GHz grade reads the same sources through its own design description, which is checked apart.
# Arguments: the configuration, the checks, and the name of the run's folder and log
define ci_signoff
	@mkdir -p $(CI_DIR)
	@signoff run $(1) --only $(2) --out $(CI_DIR)/signoff/$(3) -j $(CI_SIGNOFF_THREADS) > $(CI_DIR)/$(3).txt 2>&1; \
	    status=$$?; \
	    cat $(CI_DIR)/$(3).txt; \
	    grep -q '^SIGNOFF \(PARTIAL\|OPEN\) ' $(CI_DIR)/$(3).txt && test $$status -eq 0
endef

FUNCTION_CHECKS = lock,design,bench,coverage,mutants
CI_SIGNOFF_THREADS = 4
SLOW_GRADE_CHECKS = lock,design

ci-function:
	@$(MAKE) --no-print-directory grade-designs grade-designs-bad
	$(call ci_signoff,$(SIGNOFF_CONFIG),$(FUNCTION_CHECKS),ci)
	$(call ci_signoff,$(SLOW_GRADE_CONFIG),$(SLOW_GRADE_CHECKS),ci-1060)

# Assertions through scan shifts and resets, and the same harness on RTL whose assertions ignore the shift
ci-shift:
	$(MAKE) --no-print-directory shift-checks shift-checks-fault SHIFT_DIR=$(CI_DIR)/shift

# Testbench on the four-lane build, which the sign-off does not run
ci-lanes4:
	$(MAKE) --no-print-directory bench-lanes4 BENCH_DIR=$(CI_DIR)/bench

# Flow through placement
ci-flow:
	$(MAKE) --no-print-directory place

# Placed database
# The checks take the database, then the SDC, or the floorplan's DEF and the flow's settings.
placed_check = PLACED_DB=$(1) PLACED_SDC=$(2) PLACED_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
    $(LAYOUT_COMMAND) $(PROJECT_DIR)/checks/placed_checks.tcl
floorplan_check = FLOORPLAN_DB=$(1) FLOORPLAN_DEF=$(or $(2),$(RESULTS_DIR)/2_floorplan.def) \
    FLOORPLAN_FLOW_CONFIG=$(or $(3),$(PROJECT_DIR)/flow/config.mk) \
    $(LAYOUT_COMMAND) $(PROJECT_DIR)/checks/floorplan_check.tcl

ci-placed-%:
	$(call placed_check,$(PLACED_DB),$(PROJECT_DIR)/constraints/$*.sdc)

ci-floorplan:
	$(call floorplan_check,$(PLACED_DB))

# The same check on the routed block, whose chains are stitched again after the tree, with two faulty
# copies of it: a chain of 1,550 and no chains at all.
FINAL_FAULT_DIR = $(BUILD_DIR)/final_faults

.PHONY: floorplan-final
floorplan-final: FAULT_DIR = $(FINAL_FAULT_DIR)
floorplan-final: $(FINAL_DIR)/tklink.gds $(FINAL_FAULT_DIR)/scan_long.odb $(FINAL_FAULT_DIR)/scan_unstitched.odb
	@rm -f $(FAULT_DIR)/missed
	$(call floorplan_check,$(FINAL_DIR)/tklink.odb)
	@$(call expect_fault,scan_long,$(call floorplan_check,$(FAULT_DIR)/scan_long.odb),chain 0 has 1550 flops)
	@$(call expect_fault,scan_unstitched,$(call floorplan_check,$(FAULT_DIR)/scan_unstitched.odb),no scan input reaches a scan flop)
	@test ! -e $(FAULT_DIR)/missed

$(FINAL_FAULT_DIR)/%.odb: $(FINAL_DIR)/tklink.gds $(PROJECT_DIR)/checks/ci/faults.tcl
	mkdir -p $(@D)
	FAULT=$* FAULT_IN=$(FINAL_DIR)/tklink.odb FAULT_OUT=$@ $(LAYOUT_COMMAND) $(PROJECT_DIR)/checks/ci/faults.tcl \
	    > $@.log 2>&1 || (cat $@.log; exit 1)

# Faults
# Each check must fail on a copy of its input with one fault, with the message given here. The balanced
# chains are no fault: they show that the scan item follows stitched chains and passes them.
FAULT_DIR = $(CI_DIR)/faults
DB_FAULTS = keepout_cell keepout_blockage keepout_m8 corridor pin_side sram_orient die_ratio top_layer \
    scan_long scan_balanced scan_unstitched macro_overlap supply_open off_site link_inverted spare_untied spare_corridor
FAULT_INPUTS = $(addprefix $(FAULT_DIR)/,$(addsuffix .odb,$(DB_FAULTS)) \
    bad_port.sdc no_link_delay.sdc outline.mk top_layer_m8.mk)

define expect_fault
$(2) > $(FAULT_DIR)/$(1).log 2>&1; status=$$?; \
if [ $$status -ne 0 ] && grep -q '^FAIL .*$(3)' $(FAULT_DIR)/$(1).log; then \
    echo "caught $(1): $$(grep -m 1 '^FAIL .*$(3)' $(FAULT_DIR)/$(1).log)"; \
else \
    echo "MISSED $(1): exit $$status, no FAIL line with '$(3)'"; echo $(1) >> $(FAULT_DIR)/missed; \
fi
endef

ci-faults: $(FAULT_INPUTS)
	@rm -f $(FAULT_DIR)/missed
	@$(call expect_fault,keepout_cell,$(call floorplan_check,$(FAULT_DIR)/keepout_cell.odb),overlaps the keep-out)
	@$(call expect_fault,keepout_blockage,$(call floorplan_check,$(FAULT_DIR)/keepout_blockage.odb),on M3 covers)
	@$(call expect_fault,keepout_m8,$(call floorplan_check,$(FAULT_DIR)/keepout_m8.odb),M8 shape)
	@$(call expect_fault,corridor,$(call floorplan_check,$(FAULT_DIR)/corridor.odb),corridor blockage .* on M6)
	@$(call expect_fault,pin_side,$(call floorplan_check,$(FAULT_DIR)/pin_side.odb),pin lnk_valid is on the west)
	@$(call expect_fault,sram_orient,$(call floorplan_check,$(FAULT_DIR)/sram_orient.odb),bank 0 is R0 and R0)
	@$(call expect_fault,die_ratio,$(call floorplan_check,$(FAULT_DIR)/die_ratio.odb),die ratio)
	@$(call expect_fault,top_layer,$(call floorplan_check,$(FAULT_DIR)/top_layer.odb),routes signals up to)
	@$(call expect_fault,top_layer_setting,$(call floorplan_check,$(PLACED_DB),,$(FAULT_DIR)/top_layer_m8.mk),top signal layer is .M8.)
	@$(call expect_fault,outline,$(call floorplan_check,$(PLACED_DB),,$(FAULT_DIR)/outline.mk),not the outline 212.058 x 148.470 um)
	@$(call expect_fault,scan_long,$(call floorplan_check,$(FAULT_DIR)/scan_long.odb),chain 0 has 1550 flops)
	@$(call expect_fault,scan_unstitched,$(call floorplan_check,$(FAULT_DIR)/scan_unstitched.odb),no scan input reaches a scan flop)
	@$(call expect_fault,spare_untied,$(call floorplan_check,$(FAULT_DIR)/spare_untied.odb),spare_00_nand2_0 pin A is on)
	@$(call expect_fault,spare_corridor,$(call floorplan_check,$(FAULT_DIR)/spare_corridor.odb),spare_00_tie lies in the keep-out or within 3 um of the corridor)
	@$(call expect_fault,macro_overlap,$(call placed_check,$(FAULT_DIR)/macro_overlap.odb,$(FUNC_SDC)),macro .* overlaps)
	@$(call expect_fault,supply_open,$(call placed_check,$(FAULT_DIR)/supply_open.odb,$(FUNC_SDC)),supply pin)
	@$(call expect_fault,off_site,$(call placed_check,$(FAULT_DIR)/off_site.odb,$(FUNC_SDC)),check_placement)
	@$(call expect_fault,bad_port,$(call placed_check,$(PLACED_DB),$(FAULT_DIR)/bad_port.sdc),does not exist)
	@$(call expect_fault,no_link_delay,$(call placed_check,$(PLACED_DB),$(FAULT_DIR)/no_link_delay.sdc),unconstrained endpoint lnk_)
	@$(call floorplan_check,$(FAULT_DIR)/scan_balanced.odb) > $(FAULT_DIR)/scan_balanced.log 2>&1 \
	    && grep '^Scan: chain' $(FAULT_DIR)/scan_balanced.log \
	    || (echo "MISSED scan_balanced: balanced chains did not pass"; echo scan_balanced >> $(FAULT_DIR)/missed)
	@$(MAKE) --no-print-directory equiv EQUIV_DB=$(FAULT_DIR)/link_inverted.odb EQUIV_DIR=$(FAULT_DIR)/equiv \
	    > $(FAULT_DIR)/link_inverted.log 2>&1; \
	    if [ "$$(cat $(FAULT_DIR)/equiv/check.status 2>/dev/null)" = 1 ]; then \
	        echo "caught link_inverted: $$(tail -n 1 $(FAULT_DIR)/equiv/check.log)"; \
	    else \
	        echo "MISSED link_inverted: the equivalence check found no difference"; \
	        echo link_inverted >> $(FAULT_DIR)/missed; \
	    fi
	@test ! -e $(FAULT_DIR)/missed

$(FAULT_DIR)/%.odb: $(PLACED_DB) $(PROJECT_DIR)/checks/ci/faults.tcl
	mkdir -p $(FAULT_DIR)
	FAULT=$* FAULT_IN=$(PLACED_DB) FAULT_OUT=$@ $(LAYOUT_COMMAND) $(PROJECT_DIR)/checks/ci/faults.tcl \
	    > $@.log 2>&1 || (cat $@.log; exit 1)

$(FAULT_DIR)/bad_port.sdc: $(FUNC_SDC)
	mkdir -p $(FAULT_DIR)
	sed 's/{trk_valid /{trk_vld /' $< > $@
	grep -q trk_vld $@

$(FAULT_DIR)/no_link_delay.sdc: $(FUNC_SDC)
	mkdir -p $(FAULT_DIR)
	grep -v 'set_output_delay .*link_outputs' $< > $@
	! cmp -s $< $@

# An outline 3 um lower than the one the layout was built with
$(FAULT_DIR)/outline.mk: $(PROJECT_DIR)/flow/config.mk
	mkdir -p $(FAULT_DIR)
	sed 's/^\(export OUTLINE *= *[0-9.]*\) 151.470/\1 148.470/' $< > $@
	grep -q '^export OUTLINE = 212.058 148.470' $@

$(FAULT_DIR)/top_layer_m8.mk: $(PROJECT_DIR)/flow/config.mk
	mkdir -p $(FAULT_DIR)
	sed 's/^\(export MAX_ROUTING_LAYER *= *\)M7/\1M8/' $< > $@
	grep -q 'MAX_ROUTING_LAYER *= *M8' $@

# Equivalence with the RTL
ci-equiv: equiv

# Early sign-off of the placed block
ci-early:
	@mkdir -p $(CI_DIR)
	@signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/signoff/early -j $(TOOL_THREADS) \
	    > $(CI_DIR)/early.txt 2>&1; status=$$?; \
	    cat $(CI_DIR)/early.txt; \
	    grep -q '^SIGNOFF PARTIAL ' $(CI_DIR)/early.txt && test $$status -eq 0
