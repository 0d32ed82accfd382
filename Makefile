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
-include $(PROJECT_DIR)/checks/scan/scan.mk
-include $(PROJECT_DIR)/checks/scan/hold.mk
-include $(PROJECT_DIR)/eco/trial.mk

# Whole sign-off: the layout from a clean checkout to GDS and the hand-off views, then the sign-off command
# at both speed grades and the project's own checks, the four-lane testbench among them. A verdict does not
# stop the later runs, but any failure fails the target.
.PHONY: signoff
signoff: views
	status=0; \
	signoff run signoff/tklink-1200.toml || status=1; \
	signoff run signoff/tklink.toml || status=1; \
	$(MAKE) --no-print-directory -k xsim slvt-share scan-sim clock-report ci-floorplan floorplan-final hold-table hold-table-fault bench-lanes4 views-check || status=1; \
	exit $$status
