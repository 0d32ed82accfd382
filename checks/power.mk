# Power by group, kind and unit, with leakage at the slow corner

POWER_DIR ?= $(PRODUCT_DIR)/power
POWER_RUN ?= $(PROJECT_DIR)/build/signoff/$(PRODUCT_NAME)
POWER_SLOW_RUN ?= $(POWER_DIR)/ss
POWER_CONFIG ?= signoff/$(PRODUCT_NAME).toml
POWER_SLOW_CONFIG ?= signoff/$(PRODUCT_NAME)-power-ss.toml
# Each grade's sign-off run gives the power at its own clock, and its own power run at SS the slow
# corner's, with the same SRAM powers.
POWER_GRADES = $(PRODUCT_NAME)-1200 $(PRODUCT_NAME)

.PHONY: power-breakdown power-slow power-tables power-breakdown-bad

power-breakdown:
	@for grade in $(POWER_GRADES); do \
	    echo "Power of $$grade"; \
	    $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile power-slow POWER_DIR=$(POWER_DIR)/$$grade \
	        POWER_SLOW_CONFIG=signoff/$$grade-power-ss.toml POWER_SLOW_RUN=$(POWER_DIR)/$$grade/ss || exit 1; \
	    $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile power-tables POWER_DIR=$(POWER_DIR)/$$grade \
	        POWER_SLOW_RUN=$(POWER_DIR)/$$grade/ss POWER_RUN=$(PROJECT_DIR)/build/signoff/$$grade \
	        POWER_CONFIG=signoff/$$grade.toml || exit 1; \
	done

# The sign-off command's power check alone, at SS. Its own run builds the final netlist, the SS parasitics
# and the workload's activity, and leaves the verdict and record of the whole run untouched.
power-slow:
	@mkdir -p $(POWER_DIR)
	@cd $(PROJECT_DIR) && signoff run $(POWER_SLOW_CONFIG) --only power -j $(TOOL_THREADS) --out $(POWER_SLOW_RUN) \
	    > $(POWER_DIR)/slow.log 2>&1; \
	status=$$?; \
	tail -n 3 $(POWER_DIR)/slow.log; \
	exit $$status

power-tables:
	@mkdir -p $(POWER_DIR)
	@cd $(PROJECT_DIR) && python3 checks/power_breakdown.py $(POWER_RUN) --config $(POWER_CONFIG) \
	    $(if $(POWER_SLOW_RUN),--slow $(POWER_SLOW_RUN)) > $(POWER_DIR)/power_breakdown.txt 2> $(POWER_DIR)/errors.txt; \
	status=$$?; \
	cat $(POWER_DIR)/power_breakdown.txt $(POWER_DIR)/errors.txt; \
	exit $$status

# Bad input
# Two copies of the sign-off run's table: in one a bank's SRAM has a macro that the configuration does not
# name, in the other a flip-flop draws 1 mW more. This passes only when the tables fail on both.
POWER_BAD_DIR = $(POWER_DIR)/bad
POWER_BAD_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile power-tables POWER_SLOW_RUN=

power-breakdown-bad:
	rm -rf $(POWER_BAD_DIR)
	mkdir -p $(POWER_BAD_DIR)/cell/power $(POWER_BAD_DIR)/total/power
	cp $(POWER_RUN)/report.json $(POWER_BAD_DIR)/cell/
	cp $(POWER_RUN)/report.json $(POWER_BAD_DIR)/total/
	awk -F'\t' -v OFS='\t' '!done && $$2 == "fakeram_256x128" {$$2 = "fakeram_512x64"; done = 1} {print}' \
	    $(POWER_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/cell/power/instances.tsv
	awk -F'\t' -v OFS='\t' '!done && $$2 ~ /^SDFHx1_/ {$$3 += 0.001; $$6 += 0.001; done = 1} {print}' \
	    $(POWER_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/total/power/instances.tsv
	test $$(diff $(POWER_RUN)/power/instances.tsv $(POWER_BAD_DIR)/cell/power/instances.tsv | grep -c '^>') -eq 1
	test $$(diff $(POWER_RUN)/power/instances.tsv $(POWER_BAD_DIR)/total/power/instances.tsv | grep -c '^>') -eq 1
	! $(POWER_BAD_MAKE) POWER_RUN=$(POWER_BAD_DIR)/cell POWER_DIR=$(POWER_BAD_DIR)/cell > /dev/null
	grep -q 'cell fakeram_512x64 is neither a kit cell nor a macro' $(POWER_BAD_DIR)/cell/errors.txt
	! $(POWER_BAD_MAKE) POWER_RUN=$(POWER_BAD_DIR)/total POWER_DIR=$(POWER_BAD_DIR)/total > /dev/null
	grep -q 'internal_power_mw: the instances give' $(POWER_BAD_DIR)/total/errors.txt
	grep -q ': power_mw: the instances give' $(POWER_BAD_DIR)/total/errors.txt
