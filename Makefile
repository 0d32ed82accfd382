# TKLink build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/Makefile
