# Link records of an RTL folder, each with its enabled cycle, against tklink's committed traces

TRACE_RTL_DIR ?= $(PROJECT_DIR)/build/q128/rtl
TRACE_DIR ?= $(PROJECT_DIR)/build/trace
TRACE_REF_DIR = $(PROJECT_DIR)/tests/traces
TRACE_RELEASE_RTL = $(PROJECT_DIR)/rtl
TRACE_SCRIPT = python3 $(PROJECT_DIR)/checks/trace/make_traces.py
TRACE_VERILATE = $(TRACE_COMPILE) tklink_trace_tb
TRACE_FAULT_RUN = workload
# The derivative's folder is assembled by its rule in flow/Makefile
TRACE_RTL_PREREQ ?= $(if $(filter $(dir $(DERIVATIVE_RTL_STAMP)),$(TRACE_RTL_DIR)/),$(DERIVATIVE_RTL_STAMP))

# Harness build. Arguments: RTL folder, lane count, build folder. The package is compiled first, with
# LANES set to the lane count as tb/bench.mk does. The whole is one shell command that fails with the build.
trace_build = { test -f $(1)/tkl_pkg.sv || { echo "FAIL no RTL folder at $(1) (no tkl_pkg.sv)"; false; }; } && \
    rm -rf $(3) && mkdir -p $(3) && \
    sed "s/\(localparam int LANES *= *\)8 *;/\1$(2);/" $(1)/tkl_pkg.sv > $(3)/tkl_pkg.sv && \
    { grep -q "localparam int LANES = $(2);" $(3)/tkl_pkg.sv || { echo "FAIL LANES not set to $(2)"; false; }; } && \
    { $(TRACE_VERILATE) -Mdir $(3)/obj $(3)/tkl_pkg.sv $$(ls $(1)/*.sv | grep -v '/tkl_pkg\.sv$$' | sort) \
          $(sort $(wildcard $(PROJECT_DIR)/sim/*.v $(PROJECT_DIR)/sim/*.sv)) $(PROJECT_DIR)/checks/trace/trace_tb.sv \
          > $(3)/build.log 2>&1 \
      || { tail -n 20 $(3)/build.log; echo "FAIL the harness does not build on $(1) at $(2) lanes"; false; }; } && \
    echo "built the harness on $(1) at $(2) lanes"

# Harness runs. Arguments: RTL folder, lane count, build folder, trace folder, further options
trace_runs = $(TRACE_SCRIPT) --lanes $(2) --bin $(3)/obj/Vtklink_trace_tb --rtl $(1) --runs "$(BENCH_RUNS)" \
    --own-cases $(TRACE_DIR)/cases --out $(4) --work $(3) $(5)

.PHONY: trace-cases trace-compare trace-compare-fault traces

trace-cases:
	@mkdir -p $(TRACE_DIR)
	@python3 $(PROJECT_DIR)/checks/trace/trace_cases.py --out $(TRACE_DIR)/cases > $(TRACE_DIR)/cases.log

# Both lane counts run, and either failing fails the target
trace-compare: trace-cases $(TRACE_RTL_PREREQ)
	@status=0; \
	for lanes in 8 4; do \
	    { $(call trace_build,$(TRACE_RTL_DIR),$$lanes,$(TRACE_DIR)/lanes$$lanes) && \
	      $(call trace_runs,$(TRACE_RTL_DIR),$$lanes,$(TRACE_DIR)/lanes$$lanes,$(TRACE_DIR)/traces,--ref $(TRACE_REF_DIR)); \
	    } || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "TRACE COMPARE PASS: $(TRACE_RTL_DIR) gives tklink's traces"; \
	else echo "TRACE COMPARE FAIL: $(TRACE_RTL_DIR)"; fi; \
	exit $$status

# A copy of the committed trace of one run with every enabled-cycle index 1 higher, against which the
# comparison must fail on the first record
TRACE_FAULT_DIR = $(TRACE_DIR)/fault

trace-compare-fault: trace-cases $(TRACE_RTL_PREREQ)
	@rm -rf $(TRACE_FAULT_DIR)
	@mkdir -p $(TRACE_FAULT_DIR)/ref/l8
	@awk '/^[0-9]+ [0-9a-f]+$$/ { $$1 = $$1 + 1 } { print }' $(TRACE_REF_DIR)/l8/$(TRACE_FAULT_RUN).trace \
	    > $(TRACE_FAULT_DIR)/ref/l8/$(TRACE_FAULT_RUN).trace
	@test $$(diff $(TRACE_REF_DIR)/l8/$(TRACE_FAULT_RUN).trace $(TRACE_FAULT_DIR)/ref/l8/$(TRACE_FAULT_RUN).trace \
	    | grep -c '^>') -eq $$(grep -c '^[0-9]* [0-9a-f]*$$' $(TRACE_REF_DIR)/l8/$(TRACE_FAULT_RUN).trace)
	@$(call trace_build,$(TRACE_RTL_DIR),8,$(TRACE_FAULT_DIR)/lanes8)
	@$(call trace_runs,$(TRACE_RTL_DIR),8,$(TRACE_FAULT_DIR)/lanes8,$(TRACE_FAULT_DIR)/traces,\
	    --ref $(TRACE_FAULT_DIR)/ref --only $(TRACE_FAULT_RUN)) > $(TRACE_FAULT_DIR)/compare.log 2>&1; status=$$?; \
	first=$$(grep -m 1 '^[0-9]* [0-9a-f]*$$' $(TRACE_REF_DIR)/l8/$(TRACE_FAULT_RUN).trace); \
	expected="first difference at record 0 of case $(TRACE_FAULT_RUN) (line 3): reference '$$(($${first%% *} + 1)) $${first#* }', got '$$first'"; \
	if [ $$status -ne 0 ] && grep -q -F "FAIL l8 $(TRACE_FAULT_RUN): $$expected" $(TRACE_FAULT_DIR)/compare.log; then \
	    echo "caught shifted_trace: $$(grep -m 1 '^FAIL' $(TRACE_FAULT_DIR)/compare.log)"; \
	else \
	    echo "MISSED shifted_trace: exit $$status, no line 'FAIL l8 $(TRACE_FAULT_RUN): $$expected'"; \
	    cat $(TRACE_FAULT_DIR)/compare.log; exit 1; \
	fi

# tklink's traces, from rtl/. A run that fails its checks fails the target.
traces: trace-cases
	@status=0; \
	for lanes in 8 4; do \
	    rm -rf $(TRACE_REF_DIR)/l$$lanes; \
	    { $(call trace_build,$(TRACE_RELEASE_RTL),$$lanes,$(TRACE_DIR)/release$$lanes) && \
	      $(call trace_runs,$(TRACE_RELEASE_RTL),$$lanes,$(TRACE_DIR)/release$$lanes,$(TRACE_REF_DIR)); \
	    } || status=1; \
	done; exit $$status
