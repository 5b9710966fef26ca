# Records drawn from the build

RECORDS := $(ROOT)/scripts/records
RECORDS_OUT := $(BUILD)/records

.PHONY: cell-kinds cell-kinds-selftest

# Count the cells of each level and stage by kind
cell-kinds:
	@mkdir -p $(RECORDS_OUT)
	cd $(ROOT) && python3 $(RECORDS)/cell_kinds.py --build $(BUILD) --rst --out $(RECORDS_OUT)/cell_kinds.rst

# Count a small probe level, and fail on each broken copy of it
cell-kinds-selftest:
	cd $(ROOT) && python3 $(RECORDS)/cell_kinds.py --self-test
