# Scan shifts in the middle of scoring, each followed by a short reset, on a product's RTL

SHIFT_DIR ?= $(PRODUCT_DIR)/shift
SHIFT_RTL_DIR ?= $(PRODUCT_RTL_DIR)
SHIFT_COMPILE ?= $(TRACE_COMPILE)
SHIFT_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
SHIFT_ROUNDS ?= 10
SHIFT_CAPTURE_MAX ?= 128
SHIFT_TRAFFIC ?= workload
SHIFT_CASE ?= transfer
SHIFT_LANES ?= 8 4
SHIFT_CASES = $(PROJECT_DIR)/tests/cases
SHIFT_RTL_PREREQ ?= $(if $(filter $(PRODUCT_RTL_DIR),$(SHIFT_RTL_DIR)),$(PRODUCT_RTL_STAMP))

# Files whose checks rest over a shift, and the messages of those checks
SHIFT_QUALIFIED = tkl_config.sv tkl_link_out.sv $(if $(filter q128,$(PRODUCT)),tkl_track_queue.sv)
SHIFT_QUALIFIER = && !scan_en && !shift_seen
SHIFT_MESSAGES = in the cycle that loads it|ring holds|track written into the ring|drop is|shadow ring holds|shadow skid holds

# Harness build. Arguments: RTL folder, lane count, build folder. The package is compiled first, with
# LANES set to the lane count.
shift_build = { test -f $(1)/tkl_pkg.sv || { echo "FAIL no RTL folder at $(1) (no tkl_pkg.sv)"; false; }; } && \
    rm -rf $(3) && mkdir -p $(3) && \
    sed "s/\(localparam int LANES *= *\)8 *;/\1$(2);/" $(1)/tkl_pkg.sv > $(3)/tkl_pkg.sv && \
    { grep -q "localparam int LANES = $(2);" $(3)/tkl_pkg.sv || { echo "FAIL LANES not set to $(2)"; false; }; } && \
    { $(SHIFT_COMPILE) tklink_shift_tb -Mdir $(3)/obj $(3)/tkl_pkg.sv $$(ls $(1)/*.sv | grep -v '/tkl_pkg\.sv$$' | sort) \
          $(sort $(wildcard $(PROJECT_DIR)/sim/*.v $(PROJECT_DIR)/sim/*.sv)) $(PROJECT_DIR)/checks/trace/shift_tb.sv \
          > $(3)/build.log 2>&1 \
      || { tail -n 20 $(3)/build.log; echo "FAIL the shift harness does not build on $(1) at $(2) lanes"; false; }; }

# One run. Arguments: build folder, seed, case folder. It passes only when the harness exits cleanly with SHIFT PASS as
# its last line and every other line is its own, so that a check of the RTL that fires fails the run.
shift_run = log=$(1)/seed$(2).log; \
    $(1)/obj/Vtklink_shift_tb +seed=$(2) +rounds=$(SHIFT_ROUNDS) +gap=$(SHIFT_CAPTURE_MAX) +traffic=$(SHIFT_TRAFFIC) +check=$(SHIFT_CASE) \
        +cases=$(3) > $$log 2>&1; rc=$$?; \
    last=$$(grep -v '^- ' $$log | tail -n 1); \
    stray=$$(grep -v -e '^- ' -e '^shift: ' -e '^SHIFT PASS$$' $$log | head -n 1); \
    if [ $$rc -eq 0 ] && [ "$$last" = "SHIFT PASS" ] && [ -z "$$stray" ]; then \
        echo "  seed $(2): SHIFT PASS ($$(grep -c '^shift: round .*scan_en high' $$log) shifts)"; \
    else \
        echo "  seed $(2): SHIFT FAIL, exit $$rc, first line not the harness's own: $$stray"; false; \
    fi

.PHONY: shift-checks shift-checks-fault

shift-checks: $(SHIFT_RTL_PREREQ)
	@status=0; \
	for lanes in $(SHIFT_LANES); do \
	    echo "shift harness on $(SHIFT_RTL_DIR) at $$lanes lanes"; \
	    if $(call shift_build,$(SHIFT_RTL_DIR),$$lanes,$(SHIFT_DIR)/lanes$$lanes); then \
	        for seed in $(SHIFT_SEEDS); do \
	            ( $(call shift_run,$(SHIFT_DIR)/lanes$$lanes,$$seed,$(SHIFT_CASES)) ) || status=1; \
	        done; \
	    else status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "SHIFT CHECKS PASS: $(SHIFT_RTL_DIR)"; \
	else echo "SHIFT CHECKS FAIL: $(SHIFT_RTL_DIR)"; fi; \
	exit $$status

# RTL copy with a part of the checks' qualification removed. Arguments: the text removed, the folder. Every
# file that holds a qualified check must change.
shift_fault_rtl = rm -rf $(2) && mkdir -p $(2) && cp -L $(SHIFT_RTL_DIR)/*.sv $(2)/ && \
    for file in $(SHIFT_QUALIFIED); do \
        sed 's/ $(1)//' $(SHIFT_RTL_DIR)/$$file > $(2)/$$file; \
        if cmp -s $(SHIFT_RTL_DIR)/$$file $(2)/$$file || grep -q -F '$(1)' $(2)/$$file; then \
            echo "FAIL '$(1)' was not removed from $$file"; exit 1; \
        fi; \
    done

# Seeds run in turn on a build until one fails with a qualified check's message. Arguments: fault name,
# build folder.
shift_fault_catch = caught=""; \
    for seed in $(SHIFT_SEEDS); do \
        ( $(call shift_run,$(2),$$seed,$(SHIFT_CASES)) ) > /dev/null && continue; \
        caught=$$(grep -m 1 -E '$(SHIFT_MESSAGES)' $(2)/seed$$seed.log) && break; \
    done; \
    if [ -n "$$caught" ]; then echo "caught $(1) with seed $$seed: $$caught"; \
    else echo "MISSED $(1): no seed of $(SHIFT_SEEDS) failed with a qualified check's message"; status=1; fi

# Three faults, each of which the harness must catch at eight lanes. Two copies of the RTL have their checks
# active over the shift and after it (unqualified_checks) or after it only (checks_after_shift), and must
# fail with one of those checks' messages. A copy of the check case with the last bit of its first expected
# record inverted must fail on that record (inverted_record).
SHIFT_FAULT_DIR = $(SHIFT_DIR)/fault
SHIFT_FAULT_SEED = $(firstword $(SHIFT_SEEDS))
SHIFT_FAULT_EXPECT = $(SHIFT_FAULT_DIR)/cases/$(SHIFT_CASE)/expect_l8.hex

shift-checks-fault: $(SHIFT_RTL_PREREQ)
	@rm -rf $(SHIFT_FAULT_DIR)
	@mkdir -p $(SHIFT_FAULT_DIR)/cases/$(SHIFT_CASE)
	@$(call shift_fault_rtl,$(SHIFT_QUALIFIER),$(SHIFT_FAULT_DIR)/unqualified_rtl)
	@$(call shift_fault_rtl,&& !shift_seen,$(SHIFT_FAULT_DIR)/after_shift_rtl)
	@ln -s $(SHIFT_CASES)/$(SHIFT_TRAFFIC) $(SHIFT_FAULT_DIR)/cases/$(SHIFT_TRAFFIC)
	@cp $(SHIFT_CASES)/$(SHIFT_CASE)/info.hex $(SHIFT_CASES)/$(SHIFT_CASE)/stim.hex $(SHIFT_FAULT_DIR)/cases/$(SHIFT_CASE)/
	@awk '!/^\/\// && !done { $$0 = substr($$0, 1, 39) (substr($$0, 40, 1) == "0" ? "1" : "0"); done = 1 } { print }' \
	    $(SHIFT_CASES)/$(SHIFT_CASE)/expect_l8.hex > $(SHIFT_FAULT_EXPECT)
	@test $$(diff $(SHIFT_CASES)/$(SHIFT_CASE)/expect_l8.hex $(SHIFT_FAULT_EXPECT) | grep -c '^>') -eq 1 \
	    || { echo "FAIL the expected records of $(SHIFT_CASE) were not altered in exactly one line"; exit 1; }
	@$(call shift_build,$(SHIFT_FAULT_DIR)/unqualified_rtl,8,$(SHIFT_FAULT_DIR)/unqualified)
	@$(call shift_build,$(SHIFT_FAULT_DIR)/after_shift_rtl,8,$(SHIFT_FAULT_DIR)/after_shift)
	@$(call shift_build,$(SHIFT_RTL_DIR),8,$(SHIFT_FAULT_DIR)/inverted)
	@status=0; \
	$(call shift_fault_catch,unqualified_checks,$(SHIFT_FAULT_DIR)/unqualified); \
	$(call shift_fault_catch,checks_after_shift,$(SHIFT_FAULT_DIR)/after_shift); \
	( $(call shift_run,$(SHIFT_FAULT_DIR)/inverted,$(SHIFT_FAULT_SEED),$(SHIFT_FAULT_DIR)/cases) ) > /dev/null; run=$$?; \
	log=$(SHIFT_FAULT_DIR)/inverted/seed$(SHIFT_FAULT_SEED).log; \
	if [ $$run -ne 0 ] && grep -q '^ERROR: case $(SHIFT_CASE): record 0 mismatch' $$log && grep -q '^SHIFT FAIL$$' $$log; then \
	    echo "caught inverted_record: $$(grep -m 1 '^ERROR: ' $$log)"; \
	else \
	    echo "MISSED inverted_record: run status $$run, no mismatch of record 0"; tail -n 20 $$log; status=1; \
	fi; \
	exit $$status
