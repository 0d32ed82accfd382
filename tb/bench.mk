# Testbench runs in Verilator, at eight lanes and on a four-lane build

BENCH_DIR ?= $(PROJECT_DIR)/build/bench
RTL_DIR ?= rtl
# Plusargs added to every run, such as another case folder (+cases=DIR)
BENCH_ARGS ?=
BENCH_SOURCES = $(filter-out $(RTL_DIR)/tkl_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) $(sort $(wildcard sim/*.v sim/*.sv)) tb/tklink_tb.sv
# The sign-off takes at most twelve runs, so the later directed cases share one
BENCH_RUNS = workload workload:stall=8:seed=1 stall_directed config reset_mid reset_adv_low boundary reuse skew overflow \
    edges transfer,burst,config_first,lost,copy_wait,reset_last,held_buffer,held_edge,settings_corner,boundary_pair,pair_wait,partner_restart,queue_full,settings_return,queue_128,settings_wrap,discard_drain
VERILATE = $(BENCH_COMPILE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tklink_tb

define bench_runs
	@fail=0; for run in $(BENCH_RUNS); do \
	  log=$(1)/$$run.log; \
	  $(1)/obj/Vtklink_tb +test=$$(echo $$run | sed 's/:/ +/g') $(BENCH_ARGS) +period_ns=0.943 > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  echo "$$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail
endef

.PHONY: bench bench-lanes4

bench:
	mkdir -p $(BENCH_DIR)/lanes8
	$(VERILATE) -Mdir $(BENCH_DIR)/lanes8/obj $(RTL_DIR)/tkl_pkg.sv $(BENCH_SOURCES) > $(BENCH_DIR)/lanes8/build.log 2>&1
	$(call bench_runs,$(BENCH_DIR)/lanes8)

bench-lanes4:
	mkdir -p $(BENCH_DIR)/lanes4
	sed 's/\(localparam int LANES *= *\)8 *;/\14;/' $(RTL_DIR)/tkl_pkg.sv > $(BENCH_DIR)/lanes4/tkl_pkg.sv
	grep -q 'localparam int LANES = 4;' $(BENCH_DIR)/lanes4/tkl_pkg.sv
	$(VERILATE) -Mdir $(BENCH_DIR)/lanes4/obj $(BENCH_DIR)/lanes4/tkl_pkg.sv $(BENCH_SOURCES) > $(BENCH_DIR)/lanes4/build.log 2>&1
	$(call bench_runs,$(BENCH_DIR)/lanes4)
