# TKLink build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/Makefile
include $(PROJECT_DIR)/flow/views.mk
include $(PROJECT_DIR)/flow/metal_eco.mk
include $(PROJECT_DIR)/tb/bench.mk
-include $(PROJECT_DIR)/checks/ci.mk
-include $(PROJECT_DIR)/checks/own.mk
-include $(PROJECT_DIR)/checks/unit_area.mk
-include $(PROJECT_DIR)/checks/power.mk
-include $(PROJECT_DIR)/checks/clock.mk
-include $(PROJECT_DIR)/checks/hold_trace.mk
-include $(PROJECT_DIR)/checks/scan/scan.mk
-include $(PROJECT_DIR)/checks/scan/hold.mk
-include $(PROJECT_DIR)/checks/trace/trace.mk
-include $(PROJECT_DIR)/checks/trace/shift.mk

# Whole sign-off of both products: release 2.1's layout and the derivative's, built side by side from a
# clean checkout to GDS and the hand-off views, then the sign-off command at both speed grades of each, the
# routed DEF sums and the project's own checks. A verdict does not stop the later runs, but any failure
# fails the target.
PRODUCTS = tklink q128

.PHONY: signoff layouts signoff-product def-sum

signoff:
	@status=0; \
	$(MAKE) --no-print-directory layouts || status=1; \
	for product in $(PRODUCTS); do \
	    $(MAKE) --no-print-directory signoff-product PRODUCT=$$product || status=1; \
	done; \
	$(MAKE) --no-print-directory -k lef-compare lef-compare-fault pin-places-compare pin-places-compare-fault || status=1; \
	exit $$status

# Each product's layout in a make of its own, side by side, so that each keeps its thread count
layouts:
	@mkdir -p $(PROJECT_DIR)/build
	@for product in $(PRODUCTS); do \
	    ( $(MAKE) --no-print-directory views PRODUCT=$$product > $(PROJECT_DIR)/build/layout-$$product.log 2>&1; \
	      echo $$? > $(PROJECT_DIR)/build/layout-$$product.status ) & \
	done; wait
	@status=0; for product in $(PRODUCTS); do \
	    echo "$$product: layout and views exit $$(cat $(PROJECT_DIR)/build/layout-$$product.status)"; \
	    grep -q '^0$$' $(PROJECT_DIR)/build/layout-$$product.status || { tail -n 20 $(PROJECT_DIR)/build/layout-$$product.log; status=1; }; \
	done; exit $$status

# One product's sign-off at both grades, its DEF sum and its own checks
PRODUCT_CHECKS = xsim slvt-share scan-sim clock-report ci-floorplan floorplan-final hold-table hold-table-fault \
    bench-lanes4 views-check synth-equiv synth-equiv-fault shift-checks shift-checks-fault $(PRODUCT_EXTRA_CHECKS)

signoff-product: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	signoff run $(SLOW_GRADE_CONFIG) || status=1; \
	$(MAKE) --no-print-directory def-sum || status=1; \
	$(MAKE) --no-print-directory -k $(PRODUCT_CHECKS) || status=1; \
	exit $$status

# The routed DEF against the sum that the product's release recorded for its metal-only fixes
def-sum: $(FINAL_DIR)/tklink.gds
	cd $(FINAL_DIR) && sha256sum --check $(RELEASE_DEF_SUM)
