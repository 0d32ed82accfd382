# Hold and delay cells against the scan chains and clock nets of the routed netlist

HOLD_TABLE_NETLIST ?= $(FINAL_DIR)/tklink.v
HOLD_TABLE_OUT ?= $(BUILD_DIR)/hold_table.txt
HOLD_TABLE_FAULT_DIR = $(BUILD_DIR)/hold_table_fault
HOLD_TABLE = python3 $(PROJECT_DIR)/checks/scan/hold_table.py $(addprefix --lef ,$(LEFS))

.PHONY: hold-table hold-table-fault

hold-table:
	@mkdir -p $(dir $(HOLD_TABLE_OUT))
	$(HOLD_TABLE) --out $(HOLD_TABLE_OUT) $(HOLD_TABLE_NETLIST)

# A copy with the first SI pin moved onto a net of its own, which must break a chain. The sed
# address 0,/re/ limits the change to the first match.
hold-table-fault:
	@rm -rf $(HOLD_TABLE_FAULT_DIR)
	@mkdir -p $(HOLD_TABLE_FAULT_DIR)
	@! grep -q 'hold_table_cut' $(HOLD_TABLE_NETLIST) || { echo "hold_table_cut is already a name in the netlist"; exit 1; }
	@sed '0,/\.SI(/s/\.SI([^)]*)/.SI(hold_table_cut)/' $(HOLD_TABLE_NETLIST) > $(HOLD_TABLE_FAULT_DIR)/tklink.v
	@grep -q '\.SI(hold_table_cut)' $(HOLD_TABLE_FAULT_DIR)/tklink.v || { echo "no SI pin was cut"; exit 1; }
	@$(HOLD_TABLE) --out $(HOLD_TABLE_FAULT_DIR)/hold_table.txt $(HOLD_TABLE_FAULT_DIR)/tklink.v \
	    > $(HOLD_TABLE_FAULT_DIR)/cut_si.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL chain [0-9]* breaks' $(HOLD_TABLE_FAULT_DIR)/cut_si.log; then \
	    echo "caught cut_si: $$(grep -m 1 '^FAIL chain [0-9]* breaks' $(HOLD_TABLE_FAULT_DIR)/cut_si.log)"; \
	else \
	    echo "MISSED cut_si: exit $$status, no FAIL line with 'chain .* breaks'"; exit 1; \
	fi
