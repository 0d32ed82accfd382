# Reset from unknown state in four-state simulation, the SLVT share of the layout and the hand-off views

include $(PROJECT_DIR)/tools/xsim.mk

# Four-state reset runs
XSIM_DIR ?= $(PRODUCT_DIR)/own-xsim
XSIM_RTL_DIR ?= $(PRODUCT_RTL_DIR)
XSIM_NETLIST ?= $(NETLIST)
XSIM_SEED ?= 1
XSIM_MODES = low toggle
XSIM_BENCH = $(PROJECT_DIR)/checks/xsim/tklink_xsim_tb.sv
XSIM_RTL = $(sort $(wildcard $(XSIM_RTL_DIR)/*_pkg.sv)) \
    $(filter-out %_pkg.sv,$(sort $(wildcard $(XSIM_RTL_DIR)/*.sv)))
XSIM_MACRO_MODELS = $(sort $(wildcard $(PROJECT_DIR)/sim/*.v))
XSIM_RTL_MODELS = $(XSIM_MACRO_MODELS) $(sort $(wildcard $(PROJECT_DIR)/sim/*.sv))

# The kit's cell models are named for RVT only, and each flavour has the same function, so we
# rename a copy for every flavour the netlist may use.
XSIM_CELL_DIR = $(PRODUCT_DIR)/own-xsim/cells
XSIM_CELL_SOURCES = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

define xsim_runs
	@mkdir -p $(1)
	@fail=0; for mode in $(XSIM_MODES); do \
	  log=$(1)/$$mode.log; \
	  $(call XSIM_RUN,tklink_xsim_tb,$(XSIM_SEED),$(2) +adv=$$mode) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(tail -n 1 $$log); \
	  echo "$(notdir $(1)) $$mode: $$(grep -h '^clock edges' $$log) $$last, exit $$status"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "XSIM PASS" ]; then \
	    fail=1; \
	    head -n 12 $$log; \
	  fi; \
	done; exit $$fail
endef

.PHONY: xsim xsim-rtl xsim-netlist xsim-bad-rtl xsim-bad xsim-bad-netlist

xsim: xsim-rtl xsim-netlist

xsim-rtl: $(PRODUCT_RTL_STAMP)
	$(call xsim_runs,$(XSIM_DIR)/rtl,$(XSIM_RTL) $(XSIM_RTL_MODELS) $(XSIM_BENCH))

xsim-netlist: $(XSIM_NETLIST) $(XSIM_CELL_DIR)/.done
	$(call xsim_runs,$(XSIM_DIR)/netlist,$(XSIM_GATE_OPTIONS) $(XSIM_NETLIST) \
	    $(XSIM_CELL_DIR)/*.v $(XSIM_MACRO_MODELS) $(XSIM_BENCH))

$(XSIM_CELL_DIR)/.done: $(XSIM_CELL_SOURCES)
	@test -n "$(XSIM_CELL_SOURCES)"
	rm -rf $(XSIM_CELL_DIR)
	mkdir -p $(XSIM_CELL_DIR)
	@for source in $(XSIM_CELL_SOURCES); do \
	  for flavour in L SL R; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$source \
	        > $(XSIM_CELL_DIR)/$$(basename $$source .v)_$$flavour.v || exit 1; \
	  done; \
	done
	touch $@

# Bad input
# A copy of the RTL whose output unit keeps its control registers out of reset, since its clock
# gate loses the reset term. xsim-bad and xsim-bad-netlist pass only when every run fails on an
# unknown lnk_valid.
XSIM_BAD_RTL_DIR = $(PRODUCT_DIR)/own-xsim/bad_rtl
XSIM_BAD_RTL = $(sort $(wildcard $(XSIM_BAD_RTL_DIR)/*_pkg.sv)) \
    $(filter-out %_pkg.sv,$(sort $(wildcard $(XSIM_BAD_RTL_DIR)/*.sv)))
XSIM_BAD_FLOW_DIR = $(PRODUCT_DIR)/own-xsim/bad_flow
XSIM_BAD_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile

define xsim_bad_seen
	for mode in $(XSIM_MODES); do \
	  grep -q 'lnk_valid is x after edge' $(XSIM_DIR)/bad/$(1)/$$mode.log || exit 1; \
	done
endef

xsim-bad-rtl:
	rm -rf $(XSIM_BAD_RTL_DIR)
	mkdir -p $(XSIM_BAD_RTL_DIR)
	cp $(PROJECT_DIR)/rtl/*.sv $(XSIM_BAD_RTL_DIR)/
	sed -i '/u_control_gate/,/gated_clk/ s/(adv | rst)/(adv)/' $(XSIM_BAD_RTL_DIR)/tkl_link_out.sv
	test $$(diff $(PROJECT_DIR)/rtl/tkl_link_out.sv $(XSIM_BAD_RTL_DIR)/tkl_link_out.sv | grep -c '^>') -eq 1

xsim-bad: xsim-bad-rtl
	! $(XSIM_BAD_MAKE) xsim-rtl XSIM_RTL_DIR=$(XSIM_BAD_RTL_DIR) XSIM_DIR=$(XSIM_DIR)/bad
	$(call xsim_bad_seen,rtl)

xsim-bad-netlist: xsim-bad-rtl
	$(XSIM_BAD_MAKE) synth BUILD_DIR=$(XSIM_BAD_FLOW_DIR) RTL="$(XSIM_BAD_RTL)"
	! $(XSIM_BAD_MAKE) xsim-netlist XSIM_NETLIST=$(XSIM_BAD_FLOW_DIR)/synth/tklink.v XSIM_DIR=$(XSIM_DIR)/bad
	$(call xsim_bad_seen,netlist)

# SLVT share of the standard cells, on the furthest stage the layout has reached
SLVT_DIR = $(PRODUCT_DIR)/own-slvt
SLVT_SHARE_DB ?= $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts 3_place,$(RESULTS_DIR)/$(stage).odb)))

define slvt_run
	@mkdir -p $(SLVT_DIR)
	@rm -f $(SLVT_DIR)/$(1).txt
	@SLVT_SHARE_DB=$(SLVT_SHARE_DB) SLVT_SHARE_REPORT=$(SLVT_DIR)/$(1).txt SLVT_SHARE_LIMIT=$(2) \
	    $(LAYOUT_COMMAND) $(PROJECT_DIR)/checks/slvt_share.tcl > $(SLVT_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ -f $(SLVT_DIR)/$(1).txt ]; then cat $(SLVT_DIR)/$(1).txt; else tail -n 5 $(SLVT_DIR)/$(1).log; fi; \
	exit $$status
endef

.PHONY: slvt-share slvt-share-bad

slvt-share:
	$(call slvt_run,slvt_share,$(SLVT_SHARE_LIMIT))

# The limit is set just below the share that slvt-share measured, so this passes only when the check
# fails on it.
slvt-share-bad: slvt-share
	limit=$$(awk '$$1 == "SLVT" && $$2 == "share" {printf "%.2f", $$3 - 0.1}' $(SLVT_DIR)/slvt_share.txt); \
	test -n "$$limit" && ! SLVT_SHARE_LIMIT=$$limit $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile \
	    slvt-share SLVT_DIR=$(SLVT_DIR)/bad
	grep -q 'SLVT share .* over$$' $(SLVT_DIR)/bad/slvt_share.txt

# Read-back of the hand-off views
# The top's view of each timing model, in a session of its own, is held against the block's own timing at
# the same corner in the same mode, the netlist's chains against the scan definition and the shift bench,
# and the abstract against the GDS and the routed database. VIEWS_INTERPOLATION is the allowance in ps for
# the models' tables, on top of the wires that they lump at the pins (design plan, Read-back of the views).
# The reset has a bound instead of a budget, which reset-bound checks.
VIEWS_CHECK_DIR ?= $(PRODUCT_DIR)/own-views
VIEWS_INTERPOLATION = 2.9
VIEWS_UNBUDGETED = rst_n
VIEWS_TECH_LEF = $(firstword $(LEFS))
VIEWS_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

# Arguments: the model's name after tklink_, the corner, its cell libraries, the mode, the label that the
# check prints, the constraints' view after tklink_, the name of the check's files and the clock period in ps.
# The functional models serve both speed grades, so each is read back at both periods.
define views_timing
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/block_$(7).txt
	@CORE_CLK_PERIOD=$(8) VIEWS_CORNER=$(2) VIEWS_MODE=$(4) VIEWS_UNBUDGETED="$(VIEWS_UNBUDGETED)" \
	    VIEWS_DB=$(FINAL_DIR)/tklink.odb VIEWS_SPEF=$(FINAL_DIR)/tklink.spef VIEWS_SDC=$(PROJECT_DIR)/constraints/$(4).sdc \
	    VIEWS_LIBS="$(3) $(MACRO_LIBS)" VIEWS_FIGURES=$(VIEWS_CHECK_DIR)/block_$(7).txt \
	    $(LAYOUT_COMMAND) -threads $(TOOL_THREADS) $(PROJECT_DIR)/checks/views/block_timing.tcl \
	    > $(VIEWS_CHECK_DIR)/block_$(7).log 2>&1 || { tail -n 5 $(VIEWS_CHECK_DIR)/block_$(7).log; exit 1; }
	@CORE_CLK_PERIOD=$(8) VIEWS_CORNER=$(2) VIEWS_MODE=$(4) VIEWS_LABEL="$(5)" VIEWS_INTERPOLATION=$(VIEWS_INTERPOLATION) \
	    VIEWS_FIGURES=$(VIEWS_CHECK_DIR)/block_$(7).txt VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEW_DIR)/tklink.lef \
	    VIEWS_MODEL=$(VIEW_DIR)/tklink_$(1).lib VIEWS_DRIVER_LIBS="$(3)" VIEWS_SDC=$(VIEW_DIR)/tklink_$(6).sdc \
	    VIEWS_BLOCK_SDC=$(PROJECT_DIR)/constraints/$(4).sdc VIEWS_REPORT=$(VIEWS_CHECK_DIR)/model_$(7).txt \
	    $(LAYOUT_COMMAND) $(PROJECT_DIR)/checks/views/model_timing.tcl > $(VIEWS_CHECK_DIR)/model_$(7).log 2>&1; \
	status=$$?; \
	sed -n '/^Model timing/,$$p' $(VIEWS_CHECK_DIR)/model_$(7).log | grep -v '^FAIL'; \
	grep -m 12 '^FAIL' $(VIEWS_CHECK_DIR)/model_$(7).log; \
	grep -q '^Model timing at $(5): PASS' $(VIEWS_CHECK_DIR)/model_$(7).log && test $$status -eq 0
endef

.PHONY: views-check views-check-slow views-check-fast views-check-slow-1060 views-check-fast-1060 \
    views-check-shift-slow views-check-shift-fast views-check-scan views-check-abstract views-check-bad

views-check: views-check-slow views-check-fast views-check-slow-1060 views-check-fast-1060 views-check-shift-slow \
    views-check-shift-fast views-check-scan views-check-abstract reset-bound views-table-gap

views-check-slow:
	$(call views_timing,slow,slow,$(SLOW_CELL_LIBS),func,slow at 833 ps,func_1200,slow,833)

views-check-fast:
	$(call views_timing,fast,fast,$(FAST_CELL_LIBS),func,fast at 833 ps,func_1200,fast,833)

views-check-slow-1060:
	$(call views_timing,slow,slow,$(SLOW_CELL_LIBS),func,slow at 943 ps,func_1060,slow_1060,943)

views-check-fast-1060:
	$(call views_timing,fast,fast,$(FAST_CELL_LIBS),func,fast at 943 ps,func_1060,fast_1060,943)

views-check-shift-slow:
	$(call views_timing,shift_slow,slow,$(SLOW_CELL_LIBS),shift,slow in shift mode,shift,shift_slow,833)

views-check-shift-fast:
	$(call views_timing,shift_fast,fast,$(FAST_CELL_LIBS),shift,fast in shift mode,shift,shift_fast,833)

# Reset bound
# The delay from the rst_n pin to the synchronizer's first stage on the routed block, at each corner, held
# against the bound that the constraints state. RESET_BOUND replaces that bound.
RESET_BOUND_DIR ?= $(PRODUCT_DIR)/own-reset
RESET_BOUND ?=

define reset_bound_run
	@mkdir -p $(RESET_BOUND_DIR)
	@rm -f $(RESET_BOUND_DIR)/reset_$(1).txt
	@RESET_CORNER=$(1) RESET_LIBS="$(2) $(MACRO_LIBS)" RESET_DB=$(FINAL_DIR)/tklink.odb RESET_SPEF=$(FINAL_DIR)/tklink.spef \
	    RESET_SDC=$(FUNC_SDC) RESET_BOUND=$(RESET_BOUND) RESET_REPORT=$(RESET_BOUND_DIR)/reset_$(1).txt \
	    $(LAYOUT_COMMAND) -threads $(TOOL_THREADS) $(PROJECT_DIR)/checks/reset_bound.tcl \
	    > $(RESET_BOUND_DIR)/reset_$(1).log 2>&1; \
	status=$$?; \
	if [ -f $(RESET_BOUND_DIR)/reset_$(1).txt ]; then cat $(RESET_BOUND_DIR)/reset_$(1).txt; \
	else tail -n 5 $(RESET_BOUND_DIR)/reset_$(1).log; fi; \
	grep -q ', within$$' $(RESET_BOUND_DIR)/reset_$(1).txt && test $$status -eq 0
endef

.PHONY: reset-bound reset-bound-slow reset-bound-fast reset-bound-bad

reset-bound: reset-bound-slow reset-bound-fast

reset-bound-slow:
	$(call reset_bound_run,slow,$(SLOW_CELL_LIBS))

reset-bound-fast:
	$(call reset_bound_run,fast,$(FAST_CELL_LIBS))

# The bound is set 1 ps below the delay that reset-bound-slow measured, so this passes only when the check
# fails on it.
reset-bound-bad: reset-bound-slow
	bound=$$(awk '/ at slow: / {printf "%.1f", $$6 - 1}' $(RESET_BOUND_DIR)/reset_slow.txt); \
	test -n "$$bound" && ! $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile reset-bound-slow \
	    RESET_BOUND=$$bound RESET_BOUND_DIR=$(RESET_BOUND_DIR)/bad
	grep -q ', over$$' $(RESET_BOUND_DIR)/bad/reset_slow.txt

# Interpolation allowance
# The largest gap of each model's tables at the slews that its read-back wrote at the pins, along both
# axes of a table together, against VIEWS_INTERPOLATION
VIEWS_MODELS = slow fast shift_slow shift_fast
VIEWS_GAP_LIMIT ?= $(VIEWS_INTERPOLATION)

.PHONY: views-table-gap views-table-gap-bad

views-table-gap: $(foreach model,$(VIEWS_MODELS),views-check-$(subst _,-,$(model)))
	@fail=0; for model in $(VIEWS_MODELS); do \
	  case $$model in shift_*) mode=shift ;; *) mode=func ;; esac; \
	  python3 $(PROJECT_DIR)/checks/views/table_gap.py $(VIEW_DIR)/tklink_$$model.lib \
	      $(VIEWS_CHECK_DIR)/model_$$model.txt $(PROJECT_DIR)/constraints/$$mode.sdc $(VIEWS_GAP_LIMIT) \
	      > $(VIEWS_CHECK_DIR)/gap_$$model.txt 2>&1 || fail=1; \
	  tail -n 1 $(VIEWS_CHECK_DIR)/gap_$$model.txt; \
	done; exit $$fail

# The limit is set 0.05 ps below the fast model's gap, so this passes only when the check fails on it.
views-table-gap-bad:
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile views-table-gap VIEWS_MODELS=fast \
	    VIEWS_GAP_LIMIT=100 VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR)/bad-gap
	limit=$$(awk '/^Table gap/ {printf "%.2f", $$5 - 0.05}' $(VIEWS_CHECK_DIR)/bad-gap/gap_fast.txt); \
	test -n "$$limit" && ! $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile views-table-gap \
	    VIEWS_MODELS=fast VIEWS_GAP_LIMIT=$$limit VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR)/bad-gap
	grep -q ', over$$' $(VIEWS_CHECK_DIR)/bad-gap/gap_fast.txt

# The chain tables are those that scan-sim shifts. The check reads the layout as it stands, so the sub-make
# is told not to rebuild it, since options such as -o do not pass down to it.
views-check-scan:
	@$(MAKE) --no-print-directory -o $(FINAL_DIR)/tklink.gds -o $(FINAL_DIR)/tklink.odb \
	    $(SCAN_SIM_DIR)/scan_chains.svh > /dev/null
	@mkdir -p $(VIEWS_CHECK_DIR)
	@python3 $(PROJECT_DIR)/checks/views/scan_netlist.py $(VIEW_DIR)/tklink.v $(VIEW_DIR)/tklink.scandef \
	    $(SCAN_SIM_DIR)/scan_chains.svh > $(VIEWS_CHECK_DIR)/scan.log 2>&1; \
	status=$$?; grep -v '^chain [1-7]:' $(VIEWS_CHECK_DIR)/scan.log; exit $$status

views-check-abstract:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/db_shapes.txt
	@VIEWS_DB=$(FINAL_DIR)/tklink.odb VIEWS_SHAPES=$(VIEWS_CHECK_DIR)/db_shapes.txt \
	    $(LAYOUT_COMMAND) $(PROJECT_DIR)/checks/views/db_shapes.tcl > $(VIEWS_CHECK_DIR)/db_shapes.log 2>&1 \
	    || { tail -n 5 $(VIEWS_CHECK_DIR)/db_shapes.log; exit 1; }
	@$(PYTHON_EXE) $(PROJECT_DIR)/checks/views/abstract_check.py $(VIEW_DIR)/tklink.lef $(VIEW_DIR)/tklink.gds \
	    $(VIEWS_CHECK_DIR)/db_shapes.txt $(VIEWS_LAYER_MAP) > $(VIEWS_CHECK_DIR)/abstract.log 2>&1; \
	status=$$?; grep -m 12 '^FAIL' $(VIEWS_CHECK_DIR)/abstract.log; tail -n 2 $(VIEWS_CHECK_DIR)/abstract.log; \
	exit $$status

# Derivative's abstract
# The derivative must drop into release 2.1's place, so its LEF must have 2.1's outline and every pin of 2.1's
# with the same layer and shapes. lef-compare-fault passes only when the check fails on a copy of the
# derivative's LEF with one pin moved by 1 um.
LEF_REFERENCE ?= $(PROJECT_DIR)/build/flow/views/tklink.lef
LEF_DERIVATIVE ?= $(PROJECT_DIR)/build/q128/flow/views/tklink.lef
LEF_COMPARE_DIR = $(PROJECT_DIR)/build/q128/lef-compare

.PHONY: lef-compare lef-compare-fault

lef-compare:
	@mkdir -p $(LEF_COMPARE_DIR)
	@python3 $(PROJECT_DIR)/checks/views/lef_compare.py $(LEF_REFERENCE) $(LEF_DERIVATIVE) \
	    > $(LEF_COMPARE_DIR)/compare.log 2>&1; status=$$?; grep -m 12 -v '^$$' $(LEF_COMPARE_DIR)/compare.log; exit $$status

lef-compare-fault:
	@mkdir -p $(LEF_COMPARE_DIR)
	@python3 $(PROJECT_DIR)/checks/views/move_pin.py $(LEF_DERIVATIVE) $(LEF_COMPARE_DIR)/moved_pin.lef
	@python3 $(PROJECT_DIR)/checks/views/lef_compare.py $(LEF_REFERENCE) $(LEF_COMPARE_DIR)/moved_pin.lef \
	    > $(LEF_COMPARE_DIR)/moved_pin.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL pin lnk_data\[0\] has 1 shapes not in the reference' $(LEF_COMPARE_DIR)/moved_pin.log; then \
	    echo "caught moved_pin: $$(grep -m 1 '^FAIL' $(LEF_COMPARE_DIR)/moved_pin.log)"; \
	else \
	    echo "MISSED moved_pin: exit $$status, no FAIL line for lnk_data[0]"; exit 1; \
	fi

# Derivative's pin places
# q128/pin_places.tcl keeps the places of release 2.1's abstract. pin-places-compare writes them again from
# the abstract of release 2.1's product as now built and compares every place with the committed file, whose
# first line must name its source. pin-places-compare-fault passes only when the same comparison fails on
# the abstract with one pin moved.
DERIVATIVE_PIN_PLACES = $(PROJECT_DIR)/q128/pin_places.tcl
PIN_PLACES_SOURCE = release 2.1's abstract, written by make views on its layout, whose routed DEF has sha256 \
    02b0b003ecafb208d7b15fc213a77b3c89fa3a0bb8cea3f056ce115b88eb4a25 (releases 2.2 and 2.3 keep its pins)
pin_places_compare = python3 $(PROJECT_DIR)/flow/pin_places.py $(1) $(LEF_COMPARE_DIR)/$(2).tcl --source "$(PIN_PLACES_SOURCE)" \
    > $(LEF_COMPARE_DIR)/$(2).log 2>&1 && cmp $(LEF_COMPARE_DIR)/$(2).tcl $(DERIVATIVE_PIN_PLACES) >> $(LEF_COMPARE_DIR)/$(2).log 2>&1

.PHONY: pin-places-compare pin-places-compare-fault

pin-places-compare:
	@mkdir -p $(LEF_COMPARE_DIR)
	@if $(call pin_places_compare,$(LEF_REFERENCE),pin_places); then \
	    echo "PIN PLACES PASS: $$(grep -c '^place_pin ' $(DERIVATIVE_PIN_PLACES)) places of $(notdir $(LEF_REFERENCE)) equal q128/pin_places.tcl"; \
	else \
	    echo "PIN PLACES FAIL: $$(tail -n 1 $(LEF_COMPARE_DIR)/pin_places.log)"; exit 1; \
	fi

pin-places-compare-fault:
	@mkdir -p $(LEF_COMPARE_DIR)
	@python3 $(PROJECT_DIR)/checks/views/move_pin.py $(LEF_REFERENCE) $(LEF_COMPARE_DIR)/moved_pin_reference.lef
	@if $(call pin_places_compare,$(LEF_COMPARE_DIR)/moved_pin_reference.lef,moved_pin_places); then \
	    echo "MISSED moved_pin: the places of a moved pin equal q128/pin_places.tcl"; exit 1; \
	fi
	@echo "caught moved_pin: $$(tail -n 1 $(LEF_COMPARE_DIR)/moved_pin_places.log)"

# Bad views
# A copy of the views in which the slow model is written without the parasitics, one pin of the LEF is
# moved by 1 um and two neighbouring elements of scan chain 0 trade places in the netlist, and a second
# copy whose slow shift model has lost the arcs of scan_en. views-check-bad passes only when the timing,
# abstract and scan checks each fail on their fault.
VIEWS_BAD_DIR = $(VIEWS_CHECK_DIR)/bad
VIEWS_BAD_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile VIEW_DIR=$(VIEWS_BAD_DIR)/views \
    VIEWS_CHECK_DIR=$(VIEWS_BAD_DIR)/check

views-check-bad:
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)/views
	ln -s $(addprefix $(VIEW_DIR)/,tklink.gds tklink.scandef tklink_func_1200.sdc) $(VIEWS_BAD_DIR)/views/
	VIEW_DB=$(FINAL_DIR)/tklink.odb VIEW_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" VIEW_SDC=$(VIEW_DIR)/func_nodrive.sdc \
	    VIEW_MODEL=$(VIEWS_BAD_DIR)/views/tklink_slow.lib $(LAYOUT_COMMAND) -threads $(TOOL_THREADS) \
	    $(PROJECT_DIR)/checks/views/no_parasitics.tcl > $(VIEWS_BAD_DIR)/no_parasitics.log 2>&1
	python3 $(PROJECT_DIR)/checks/views/move_pin.py $(VIEW_DIR)/tklink.lef $(VIEWS_BAD_DIR)/views/tklink.lef
	! $(VIEWS_BAD_MAKE) views-check-slow
	grep -q '^FAIL .* through the model' $(VIEWS_BAD_DIR)/check/model_slow.log
	! $(VIEWS_BAD_MAKE) views-check-abstract
	grep -q '^FAIL pin lnk_data\[0\] has .* in the LEF' $(VIEWS_BAD_DIR)/check/abstract.log
	python3 $(PROJECT_DIR)/checks/scan/swap_elements.py $(VIEW_DIR)/tklink.scandef $(VIEW_DIR)/tklink.v \
	    $(VIEWS_BAD_DIR)/views/tklink.v
	! $(VIEWS_BAD_MAKE) views-check-scan
	grep -q '^FAIL chain 0: .* first difference at position' $(VIEWS_BAD_DIR)/check/scan.log
	mkdir -p $(VIEWS_BAD_DIR)/shift/views
	ln -s $(addprefix $(VIEW_DIR)/,tklink.lef tklink_shift.sdc) $(VIEWS_BAD_DIR)/shift/views/
	python3 $(PROJECT_DIR)/checks/views/drop_arcs.py $(VIEW_DIR)/tklink_shift_slow.lib scan_en \
	    $(VIEWS_BAD_DIR)/shift/views/tklink_shift_slow.lib
	! $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile VIEW_DIR=$(VIEWS_BAD_DIR)/shift/views \
	    VIEWS_CHECK_DIR=$(VIEWS_BAD_DIR)/shift/check views-check-shift-slow
	grep -q '^FAIL no setup path at port scan_en through the model' $(VIEWS_BAD_DIR)/shift/check/model_shift_slow.log
	grep -q '^FAIL no hold path at port scan_en through the model' $(VIEWS_BAD_DIR)/shift/check/model_shift_slow.log

# Speed grades
# Both grades judge one design, so their descriptions may differ only in the clock. The bad input is a
# copy of the 1.06 GHz description with one bench run renamed.
GRADE_BAD_DIR = $(PRODUCT_DIR)/own-grades

.PHONY: grade-designs grade-designs-bad

grade-designs:
	@python3 $(PROJECT_DIR)/checks/grade_designs.py $(DESIGN_FILES)

grade-designs-bad:
	@mkdir -p $(GRADE_BAD_DIR)
	sed 's/"+test=edges"/"+test=edges_renamed"/' $(lastword $(DESIGN_FILES)) > $(GRADE_BAD_DIR)/design-1060.json
	! python3 $(PROJECT_DIR)/checks/grade_designs.py $(firstword $(DESIGN_FILES)) $(GRADE_BAD_DIR)/design-1060.json \
	    > $(GRADE_BAD_DIR)/bad.txt
	grep -q '^FAIL bench differs' $(GRADE_BAD_DIR)/bad.txt
