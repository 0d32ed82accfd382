# TKLink build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/Makefile
include $(PROJECT_DIR)/flow/views.mk
include $(PROJECT_DIR)/tb/bench.mk
-include $(PROJECT_DIR)/checks/ci.mk
-include $(PROJECT_DIR)/checks/own.mk
-include $(PROJECT_DIR)/checks/scan/scan.mk
